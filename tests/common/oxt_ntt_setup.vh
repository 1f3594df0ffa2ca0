// Clocks, ports, instance and handshakes of oxt_ntt for the directed testbenches

// The including module declares rst_n and ring_rst_n before this file,
// because each bench starts its resets from its own level.

    // clocks
    reg clk = 1'b0;
    reg ring_clk = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #3.7;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // ports
    reg          in_valid = 1'b0;
    reg  [111:0] in_data = 112'd0;
    wire         in_ready;
    wire [4:0]   in_tile;
    wire         out_valid;
    wire [111:0] out_data;
    wire [4:0]   out_tile;
    reg          out_ready = 1'b1;
    reg          cmd_valid = 1'b0;
    reg  [63:0]  cmd_data = 64'd0;
    wire         cmd_ready;
    wire         cmd_done;
    wire         cmd_error;
    reg          ring_in_valid = 1'b0;
    reg  [7:0]   ring_in_data = 8'd0;
    wire         ring_in_ready;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    reg          ring_out_ready = 1'b1;
    reg          scan_en = 1'b0;
    wire [7:0]   scan_out;

    oxt_ntt dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_ready(in_ready),
        .in_tile(in_tile),
        .out_valid(out_valid),
        .out_data(out_data),
        .out_tile(out_tile),
        .out_ready(out_ready),
        .cmd_valid(cmd_valid),
        .cmd_data(cmd_data),
        .cmd_ready(cmd_ready),
        .cmd_done(cmd_done),
        .cmd_error(cmd_error),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_in_ready(ring_in_ready),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .ring_out_ready(ring_out_ready),
        .scan_en(scan_en),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // resets, the ring released first so that its side of the crossing is clear
    task release_resets;
        begin
            repeat (10) @(posedge ring_clk);
            #2.5;
            ring_rst_n = 1'b1;
            repeat (20) @(posedge clk);
            #0.25;
            rst_n = 1'b1;
            while (cmd_ready !== 1'b1)
                @(posedge clk);
        end
    endtask

    // handshakes
    task send_ring_byte;
        input [7:0] value;
        begin
            @(negedge ring_clk);
            ring_in_data = value;
            ring_in_valid = 1'b1;
            @(posedge ring_clk);
            while (ring_in_ready !== 1'b1)
                @(posedge ring_clk);
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
        end
    endtask

    integer frame_byte;

    task send_frame;
        input [79:0] payload;
        begin
            send_ring_byte(8'h00);
            for (frame_byte = 0; frame_byte < 10; frame_byte = frame_byte + 1)
                send_ring_byte(payload[8 * frame_byte +: 8]);
        end
    endtask

    task send_command;
        input [63:0] value;
        begin
            @(negedge clk);
            cmd_data = value;
            cmd_valid = 1'b1;
            @(posedge clk);
            while (cmd_ready !== 1'b1)
                @(posedge clk);
            @(negedge clk);
            cmd_valid = 1'b0;
        end
    endtask

    task send_beat;
        input [111:0] value;
        begin
            @(negedge clk);
            in_data = value;
            in_valid = 1'b1;
            @(posedge clk);
            while (in_ready !== 1'b1)
                @(posedge clk);
            @(negedge clk);
            in_valid = 1'b0;
        end
    endtask
