// Case files, results and watchdog of the directed testbenches

// The including module sets WORDS and TABLE_BEATS before this file.

    // case files
    reg [63:0]  setup_words [0:3];
    reg [111:0] table_beats [0:TABLE_BEATS - 1];
    reg [111:0] source_image [0:WORDS - 1];
    reg [111:0] expected_image [0:WORDS - 1];
    reg [111:0] result_image [0:WORDS - 1];
    reg         result_written [0:WORDS - 1];

    reg [1023:0] case_dir;
    integer      word;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/column_forward_top";
        for (word = 0; word < WORDS; word = word + 1) begin
            source_image[word] = {112{1'bx}};
            expected_image[word] = {112{1'bx}};
            result_written[word] = 1'b0;
        end
        $readmemh({case_dir, "/setup.hex"}, setup_words);
        $readmemh({case_dir, "/tables.hex"}, table_beats);
        $readmemh({case_dir, "/pass0_in.hex"}, source_image);
        $readmemh({case_dir, "/pass0_out.hex"}, expected_image);
    end

    // results
    integer passed = 0;
    integer failed = 0;

    task check;
        input                 condition;
        input [8 * 160 - 1:0] text;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", text);
            end
        end
    endtask

    // watchdog
    initial begin
        #200000;
        $display("FAIL simulation did not end within 200 us");
        $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
        $finish;
    end
