// Ring frames passing through while the core is held in reset
`timescale 1ns / 1ps

module ring_core_reset_tb;

    localparam WORDS = 16384;
    localparam TABLE_BEATS = 320;
    localparam SETTLE_CYCLES = 200;
    localparam READY_LIMIT = 100;
    localparam LOAD_LIMIT = 2000;
    localparam RESET_CYCLES = 30000;
    localparam FRAME_DELAY = 10;
    localparam FRAMES = 6;
    localparam BYTES = 11 * FRAMES;
    localparam BYTE_LIMIT = 4;
    localparam STREAM_LIMIT = 4000;
    localparam DRAIN_CYCLES = 10;
    localparam LOG_BYTES = 256;
    localparam REFUSAL_CYCLES = 8;
    localparam ACTIVATION_CYCLES = 28;

    // The last frame taken during the reset must be pending within ten ring
    // cycles of the release, so 300 core cycles leave a wide margin.
    localparam CONFIG_CYCLES = 300;

    localparam IDLE = 0;
    localparam TABLES = 1;

    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    `include "oxt_ntt_setup.vh"

    `include "oxt_ntt_case.vh"

    // core side: table beats and command ends
    integer cycle = 0;
    integer serving = IDLE;
    integer table_given = 0;
    integer dones = 0;
    reg     done_error = 1'b0;
    integer done_cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (in_valid === 1'b1 && in_ready === 1'b1 && serving == TABLES)
            table_given = table_given + 1;
        // cmd_done is seen one edge after the edge that raised it.
        if (cmd_done === 1'b1) begin
            dones = dones + 1;
            done_error = cmd_error;
            done_cycle = cycle - 1;
        end
    end

    always @(negedge clk) begin
        if (serving == TABLES) begin
            in_valid = 1'b0;
            if (in_ready === 1'b1 && table_given < TABLE_BEATS) begin
                in_data = table_beats[table_given];
                in_valid = 1'b1;
            end
        end
    end

    // ring side: bytes taken and bytes passed on
    integer ring_cycle = 0;
    integer ring_taken = 0;
    integer ring_passed = 0;
    reg [7:0] passed_bytes [0:LOG_BYTES - 1];

    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1)
            ring_taken = ring_taken + 1;
        if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
            if (ring_passed < LOG_BYTES)
                passed_bytes[ring_passed] = ring_out_data;
            ring_passed = ring_passed + 1;
        end
    end

    task end_test;
        begin
            $display("RESULT passed=%0d failed=%0d", passed, failed);
            $finish;
        end
    endtask

    reg [8 * 160 - 1:0] text;

    // frames on the ring, the forwarded header beside each
    reg [7:0] stream_bytes [0:BYTES - 1];
    reg [7:0] forwarded_bytes [0:BYTES - 1];
    integer   stream_length = 0;

    task add_frame;
        input [7:0]  header;
        input [79:0] payload;
        integer position;
        begin
            stream_bytes[stream_length] = header;
            forwarded_bytes[stream_length] = header == 8'h00 ? 8'h80 : header[7] ? header : header - 8'd1;
            for (position = 0; position < 10; position = position + 1) begin
                stream_bytes[stream_length + 1 + position] = payload[8 * position +: 8];
                forwarded_bytes[stream_length + 1 + position] = payload[8 * position +: 8];
            end
            stream_length = stream_length + 11;
        end
    endtask

    // The bytes are offered back to back, each from a falling edge until the
    // rising edge that takes it. The sender gives up at STREAM_LIMIT ring
    // cycles from its start.
    integer stream_sent;
    integer late_bytes;
    integer first_late;
    integer first_late_wait;
    integer longest_wait;

    task send_stream;
        integer start;
        integer waited;
        begin
            stream_sent = 0;
            late_bytes = 0;
            first_late = -1;
            first_late_wait = 0;
            longest_wait = 0;
            start = ring_cycle;
            @(negedge ring_clk);
            while (stream_sent < stream_length && ring_cycle - start < STREAM_LIMIT) begin
                ring_in_data = stream_bytes[stream_sent];
                ring_in_valid = 1'b1;
                @(posedge ring_clk);
                waited = 1;
                while (ring_in_ready !== 1'b1 && ring_cycle - start < STREAM_LIMIT) begin
                    @(posedge ring_clk);
                    waited = waited + 1;
                end
                if (ring_in_ready === 1'b1) begin
                    if (waited > BYTE_LIMIT) begin
                        late_bytes = late_bytes + 1;
                        if (first_late < 0) begin
                            first_late = stream_sent;
                            first_late_wait = waited;
                        end
                    end
                    if (waited > longest_wait)
                        longest_wait = waited;
                    stream_sent = stream_sent + 1;
                end
                @(negedge ring_clk);
            end
            ring_in_valid = 1'b0;
            repeat (DRAIN_CYCLES) @(negedge ring_clk);
        end
    endtask

    task check_stream;
        input [8 * 64 - 1:0] name;
        input integer        first_passed;
        integer index;
        integer wrong;
        integer first_wrong;
        begin
            if (first_late >= 0)
                $display("  first late byte: byte %0d of the stream (frame %0d, position %0d) waited %0d ring cycles",
                         first_late, first_late / 11, first_late % 11, first_late_wait);
            $sformat(text, "%0s: %0d of %0d bytes taken, %0d of them after more than %0d ring cycles (longest %0d)",
                     name, stream_sent, stream_length, late_bytes, BYTE_LIMIT, longest_wait);
            check(stream_sent == stream_length && late_bytes == 0, text);

            wrong = 0;
            first_wrong = -1;
            for (index = 0; index < stream_length; index = index + 1) begin
                if (first_passed + index >= ring_passed || passed_bytes[first_passed + index] !== forwarded_bytes[index]) begin
                    wrong = wrong + 1;
                    if (first_wrong < 0)
                        first_wrong = index;
                end
            end
            if (first_wrong >= 0 && first_passed + first_wrong < ring_passed)
                $display("  ring_out byte %0d is %h, expected %h", first_wrong, passed_bytes[first_passed + first_wrong],
                         forwarded_bytes[first_wrong]);
            $sformat(text, "%0s: %0d bytes on ring_out, %0d of %0d missing or wrong", name,
                     ring_passed - first_passed, wrong, stream_length);
            check(wrong == 0 && ring_passed - first_passed == stream_length, text);
        end
    endtask

    // core side handshakes
    task give_command;
        input [63:0] value;
        integer waited;
        begin
            @(negedge clk);
            waited = 0;
            while (cmd_ready !== 1'b1 && waited < READY_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (cmd_ready !== 1'b1) begin
                $sformat(text, "cmd_ready low for %0d cycles before command %h", READY_LIMIT, value);
                check(1'b0, text);
                end_test;
            end
            cmd_data = value;
            cmd_valid = 1'b1;
            @(negedge clk);
            cmd_valid = 1'b0;
        end
    endtask

    task give_frame;
        input [79:0] payload;
        integer position;
        integer waited;
        begin
            for (position = 0; position < 11; position = position + 1) begin
                @(negedge ring_clk);
                ring_in_data = position == 0 ? 8'h00 : payload[8 * (position - 1) +: 8];
                ring_in_valid = 1'b1;
                @(posedge ring_clk);
                waited = 0;
                while (ring_in_ready !== 1'b1 && waited < READY_LIMIT) begin
                    @(posedge ring_clk);
                    waited = waited + 1;
                end
                if (ring_in_ready !== 1'b1) begin
                    $sformat(text, "ring byte %0d of a configuration frame not taken in %0d ring cycles", position, READY_LIMIT);
                    check(1'b0, text);
                    end_test;
                end
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
            end
        end
    endtask

    function [63:0] load_command;
        input [7:0] id;
        load_command = {42'd0, 5'd0, 5'd0, id, 4'd1};
    endfunction

    // A load quoting id, given its tables if it asks for them, and its outcome
    // against the expected one. A refusal must end within limit cycles.
    task expect_load;
        input [7:0]          id;
        input                refusal;
        input integer        limit;
        input [8 * 64 - 1:0] name;
        integer number;
        integer accepted;
        integer waited;
        begin
            number = dones;
            table_given = 0;
            serving = TABLES;
            give_command(load_command(id));
            accepted = cycle;
            waited = 0;
            while (dones <= number && waited < LOAD_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            serving = IDLE;
            in_valid = 1'b0;
            if (dones <= number) begin
                $sformat(text, "%0s: no cmd_done within %0d cycles, %0d table beats given", name, LOAD_LIMIT, table_given);
                check(1'b0, text);
                end_test;
            end
            $display("- %-44s %0s, cmd_done %0d cycles after acceptance, %0d table beats", name,
                     done_error ? "refused" : "accepted", done_cycle - accepted, table_given);
            if (refusal) begin
                $sformat(text, "%0s: %0s %0d cycles after acceptance with %0d table beats taken, expected a refusal within %0d cycles",
                         name, done_error ? "refused" : "accepted", done_cycle - accepted, table_given, limit);
                check(done_error === 1'b1 && done_cycle - accepted <= limit && table_given == 0, text);
            end else begin
                $sformat(text, "%0s: %0s with %0d of %0d table beats taken, expected acceptance", name,
                         done_error ? "refused" : "accepted", table_given, TABLE_BEATS);
                check(done_error === 1'b0 && table_given == TABLE_BEATS, text);
            end
        end
    endtask

    reg [79:0] first_payload;
    reg [79:0] second_payload;
    reg [79:0] third_payload;
    reg [7:0]  first_id;
    reg [7:0]  second_id;
    reg [7:0]  third_id;
    integer    first_passed;
    integer    first_taken;
    integer    taken_in_reset;
    integer    passed_in_reset;

    initial begin
        release_resets;

        // Configurations A, B and C differ only in config_id.
        first_payload = {setup_words[1][15:0], setup_words[0]};
        first_id = first_payload[71:64];
        second_id = first_id ^ 8'h0f;
        third_id = ~first_id;
        second_payload = {first_payload[79:72], second_id, first_payload[63:0]};
        third_payload = {first_payload[79:72], third_id, first_payload[63:0]};

        // A active with its tables, then the unit idle
        give_frame(first_payload);
        repeat (SETTLE_CYCLES) @(negedge clk);
        expect_load(first_id, 1'b0, 0, "load quoting A before the reset");
        repeat (SETTLE_CYCLES) @(negedge clk);

        // B and C broadcast, then four frames for units further on
        add_frame(8'hff, second_payload);
        add_frame(8'hff, third_payload);
        add_frame(8'h01, {8'h19, 72'h18_17_16_15_14_13_12_11_10});
        add_frame(8'h05, {8'h29, 72'h28_27_26_25_24_23_22_21_20});
        add_frame(8'h20, {8'h39, 72'h38_37_36_35_34_33_32_31_30});
        add_frame(8'h7f, {8'h49, 72'h48_47_46_45_44_43_42_41_40});

        // core reset with the frames arriving during it
        @(negedge clk);
        rst_n = 1'b0;
        first_passed = ring_passed;
        first_taken = ring_taken;
        fork
            begin
                repeat (FRAME_DELAY) @(negedge clk);
                send_stream;
            end
            begin
                repeat (RESET_CYCLES) @(negedge clk);
                taken_in_reset = ring_taken - first_taken;
                passed_in_reset = ring_passed - first_passed;
                rst_n = 1'b1;
                repeat (CONFIG_CYCLES) @(negedge clk);

                // C must be the active configuration.
                expect_load(first_id, 1'b1, ACTIVATION_CYCLES, "load quoting A after the reset");
                expect_load(second_id, 1'b1, REFUSAL_CYCLES, "load quoting B after the reset");
                expect_load(third_id, 1'b0, 0, "load quoting C after the reset");
            end
        join

        // ring while the core was in reset
        $sformat(text, "bytes during the core reset: %0d taken and %0d on ring_out, of %0d", taken_in_reset,
                 passed_in_reset, BYTES);
        check(taken_in_reset == BYTES && passed_in_reset == BYTES, text);
        check_stream("frames during the core reset", first_passed);

        // a frame for another unit once the reset has ended
        stream_length = 0;
        add_frame(8'h10, {8'h59, 72'h58_57_56_55_54_53_52_51_50});
        first_passed = ring_passed;
        send_stream;
        check_stream("frame for another unit after the reset", first_passed);

        end_test;
    end

endmodule
