// Four-state check of the control outputs of oxt_ntt after reset from an all-X start
`timescale 1ns / 1ps

module x_check_tb;

    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;

    `include "oxt_ntt_setup.vh"

    integer failures = 0;
    reg     checking = 1'b0;
    integer dones = 0;
    integer refusals = 0;

    wire [6:0] control = {in_ready, out_valid, cmd_ready, cmd_done, cmd_error, ring_in_ready, ring_out_valid};

    task check_control;
        input [8*10-1:0] edge_name;
        begin
            if (checking && ^control === 1'bx) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("X CHECK FAIL at %0.1f ns (%0s): in_ready %b out_valid %b cmd_ready %b cmd_done %b cmd_error %b ring_in_ready %b ring_out_valid %b",
                             $realtime, edge_name, in_ready, out_valid, cmd_ready, cmd_done, cmd_error,
                             ring_in_ready, ring_out_valid);
            end
        end
    endtask

    always @(posedge clk) check_control("clk rise");
    always @(negedge clk) check_control("clk fall");
    always @(posedge ring_clk) check_control("ring rise");
    always @(negedge ring_clk) check_control("ring fall");

    always @(posedge clk) begin
        if (checking && cmd_done === 1'b1) begin
            dones = dones + 1;
            if (cmd_error === 1'b1)
                refusals = refusals + 1;
        end
    end

    integer i;

    initial begin
        // Both resets together at their minimum length, from a state that is all X.
        #2.25;
        ring_rst_n = 1'b0;
        rst_n = 1'b0;
        #8.0;
        rst_n = 1'b1;
        #72.0;
        ring_rst_n = 1'b1;
        checking = 1'b1;

        // idle
        repeat (300) @(posedge clk);

        // A load with no configuration is refused.
        send_command(64'h1);

        // A frame for a unit further on keeps the ring outputs moving.
        send_ring_byte(8'h05);
        for (i = 0; i < 10; i = i + 1)
            send_ring_byte(i);
        repeat (200) @(posedge clk);

        if (dones != 1 || refusals != 1) begin
            failures = failures + 1;
            $display("X CHECK FAIL: %0d cmd_done pulses, %0d refused, expected one refusal", dones, refusals);
        end
        if (failures == 0)
            $display("X CHECK PASS");
        else
            $display("X CHECK FAIL: %0d failures", failures);
        $finish;
    end

endmodule
