// Gated clocks of oxt_ntt while idle, during a table load and a pass, and in scan shift
`timescale 1ns / 1ps

module clock_gating_tb;

    localparam GATES = 38;
    localparam WORDS = 16384;
    localparam TABLE_BEATS = 320;
    localparam TILE_BEATS = 512;
    localparam IDLE_CYCLES = 200;
    localparam SCAN_CYCLES = 16;
    localparam DONE_LIMIT = 40000;

    localparam PHASE_OFF = 2'd0;
    localparam PHASE_IDLE = 2'd1;
    localparam PHASE_ACTIVE = 2'd2;
    localparam PHASE_SCAN = 2'd3;

    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    `include "oxt_ntt_setup.vh"

    // gated clocks
    wire [GATES - 1:0] gated_clk;
    reg  [8 * 48 - 1:0] gate_name [0:GATES - 1];

`define GATE(index, path) \
    assign gated_clk[index] = dut.path.gated_clk; \
    initial gate_name[index] = `"path`";

    `GATE(0, u_tilebuf.u_lane0_a.u_clock_gate)
    `GATE(1, u_tilebuf.u_lane0_b.u_clock_gate)
    `GATE(2, u_tilebuf.u_lane1_a.u_clock_gate)
    `GATE(3, u_tilebuf.u_lane1_b.u_clock_gate)
    `GATE(4, u_tilebuf.u_lane2_a.u_clock_gate)
    `GATE(5, u_tilebuf.u_lane2_b.u_clock_gate)
    `GATE(6, u_tilebuf.u_lane3_a.u_clock_gate)
    `GATE(7, u_tilebuf.u_lane3_b.u_clock_gate)
    `GATE(8, u_twiddle.u_stage_fwd.u_clock_gate)
    `GATE(9, u_twiddle.u_stage_inv.u_clock_gate)
    `GATE(10, u_twiddle.u_flo0.u_clock_gate)
    `GATE(11, u_twiddle.u_fhi0.u_clock_gate)
    `GATE(12, u_twiddle.u_flo1.u_clock_gate)
    `GATE(13, u_twiddle.u_fhi1.u_clock_gate)
    `GATE(14, u_butterfly0_gate)
    `GATE(15, u_butterfly1_gate)
    `GATE(16, u_twiddle.u_pipeline_gate)
    `GATE(17, u_twiddle.u_output_gate)
    `GATE(18, u_addrgen.u_map_gate)
    `GATE(19, u_addrgen.u_constant_gate)
    `GATE(20, u_addrgen.u_row_constant_gate)
    `GATE(21, u_addrgen.u_pipeline_gate)
    `GATE(22, u_lanenet_in.lane_hold[0].u_hold_gate)
    `GATE(23, u_lanenet_in.lane_hold[1].u_hold_gate)
    `GATE(24, u_lanenet_in.lane_hold[2].u_hold_gate)
    `GATE(25, u_lanenet_in.lane_hold[3].u_hold_gate)
    `GATE(26, u_lanenet_in.u_network_gate)
    `GATE(27, u_lanenet_out.lane_output[0].u_output_gate)
    `GATE(28, u_lanenet_out.lane_output[1].u_output_gate)
    `GATE(29, u_lanenet_out.lane_output[2].u_output_gate)
    `GATE(30, u_lanenet_out.lane_output[3].u_output_gate)
    `GATE(31, u_port_in.u_sample_gate)
    `GATE(32, u_port_in.u_load_gate)
    `GATE(33, u_port_out.reorder_word[0].u_word_gate)
    `GATE(34, u_port_out.reorder_word[1].u_word_gate)
    `GATE(35, u_port_out.reorder_word[2].u_word_gate)
    `GATE(36, u_port_out.reorder_word[3].u_word_gate)
    `GATE(37, u_port_out.u_slice_gate)

`undef GATE

    // edge counts
    // The phase only changes at a falling edge of clk, so it never races a gated rising edge.
    reg [1:0]          phase = PHASE_OFF;
    reg [8 * 24 - 1:0] stretch = "";
    integer            idle_edges [0:GATES - 1];
    integer            active_edges [0:GATES - 1];
    integer            scan_edges [0:GATES - 1];
    reg [8 * 24 - 1:0] first_idle_stretch [0:GATES - 1];
    real               first_idle_time [0:GATES - 1];

    genvar gate;

    generate
        for (gate = 0; gate < GATES; gate = gate + 1) begin : edge_count
            initial begin
                idle_edges[gate] = 0;
                active_edges[gate] = 0;
                scan_edges[gate] = 0;
            end

            always @(posedge gated_clk[gate]) begin
                case (phase)
                    PHASE_IDLE: begin
                        if (idle_edges[gate] == 0) begin
                            first_idle_stretch[gate] = stretch;
                            first_idle_time[gate] = $realtime;
                        end
                        idle_edges[gate] = idle_edges[gate] + 1;
                    end
                    PHASE_ACTIVE: active_edges[gate] = active_edges[gate] + 1;
                    PHASE_SCAN: scan_edges[gate] = scan_edges[gate] + 1;
                    default: ;
                endcase
            end
        end
    endgenerate

    `include "oxt_ntt_case.vh"

    // egress capture, transform-major after a forward column pass
    integer egress_beat = 0;
    integer egress_word;

    always @(posedge clk) begin
        if (out_valid) begin
            egress_word = 64 * (8 * out_tile + egress_beat % 8) + egress_beat % TILE_BEATS / 8;
            result_image[egress_word] <= out_data;
            result_written[egress_word] <= 1'b1;
            egress_beat = egress_beat + 1;
        end
    end

    // Returns at the falling edge after cmd_done, with cmd_error in command_error.
    reg     command_error;
    integer done_wait;

    task wait_done;
        begin
            done_wait = 0;
            @(negedge clk);
            while (cmd_done !== 1'b1 && done_wait < DONE_LIMIT) begin
                @(negedge clk);
                done_wait = done_wait + 1;
            end
            command_error = cmd_error;
            if (done_wait >= DONE_LIMIT)
                command_error = 1'b1;
            @(negedge clk);
        end
    endtask

    task idle_stretch;
        input [8 * 24 - 1:0] name;
        begin
            @(negedge clk);
            stretch = name;
            phase = PHASE_IDLE;
            repeat (IDLE_CYCLES) @(negedge clk);
            phase = PHASE_OFF;
        end
    endtask

    integer             beat;
    integer             tile;
    integer             tiles;
    integer             errors;
    integer             index;
    reg [79:0]          payload;
    reg [63:0]          pass_command;
    reg [8 * 160 - 1:0] text;

    initial begin
        release_resets;

        idle_stretch("after reset");

        // The configuration arrives and becomes active with no command running.
        payload = {setup_words[1][15:0], setup_words[0]};
        pass_command = setup_words[3];
        @(negedge clk);
        stretch = "configuration";
        phase = PHASE_IDLE;
        send_frame(payload);
        repeat (IDLE_CYCLES) @(negedge clk);
        phase = PHASE_OFF;

        // table load
        @(negedge clk);
        phase = PHASE_ACTIVE;
        send_command({42'd0, 5'd0, 5'd0, payload[71:64], 4'd1});
        for (beat = 0; beat < TABLE_BEATS; beat = beat + 1)
            send_beat(table_beats[beat]);
        wait_done;
        phase = PHASE_OFF;
        check(command_error === 1'b0, "table load refused or not ended");

        idle_stretch("after load");

        // A pass of two tiles, so that both banks of every lane take part.
        @(negedge clk);
        phase = PHASE_ACTIVE;
        send_command(pass_command);
        for (index = pass_command[16:12]; index <= pass_command[21:17]; index = index + 1) begin
            while (in_ready !== 1'b1)
                @(negedge clk);
            tile = in_tile;
            for (beat = 0; beat < TILE_BEATS; beat = beat + 1)
                send_beat(source_image[64 * (beat / 2) + 2 * tile + beat % 2]);
        end
        wait_done;
        phase = PHASE_OFF;
        check(command_error === 1'b0, "pass refused or not ended");

        idle_stretch("after pass");

        // scan shift, in which every gate passes the clock
        @(negedge clk);
        scan_en = 1'b1;
        phase = PHASE_SCAN;
        repeat (SCAN_CYCLES) @(negedge clk);
        phase = PHASE_OFF;
        scan_en = 1'b0;

        // pass output
        errors = 0;
        for (word = 0; word < WORDS; word = word + 1)
            if (expected_image[word] !== {112{1'bx}}
                    && (!result_written[word] || result_image[word] !== expected_image[word]))
                errors = errors + 1;
        tiles = pass_command[21:17] - pass_command[16:12] + 1;
        $sformat(text, "pass output: %0d of %0d words wrong, %0d egress beats", errors, tiles * TILE_BEATS, egress_beat);
        check(errors == 0 && egress_beat == tiles * TILE_BEATS, text);

        // gate counts
        for (index = 0; index < GATES; index = index + 1) begin
            $display("- %-44s idle %0d, active %0d, scan %0d", gate_name[index], idle_edges[index],
                     active_edges[index], scan_edges[index]);
            $sformat(text, "%0s: %0d rising edges while idle, the first %0s at %0.1f ns", gate_name[index],
                     idle_edges[index], first_idle_stretch[index], first_idle_time[index]);
            check(idle_edges[index] == 0, text);
            $sformat(text, "%0s: no rising edge during the load and the pass", gate_name[index]);
            check(active_edges[index] > 0, text);
            $sformat(text, "%0s: %0d rising edges in %0d cycles of scan shift", gate_name[index],
                     scan_edges[index], SCAN_CYCLES);
            check(scan_edges[index] == SCAN_CYCLES, text);
        end

        $display("RESULT passed=%0d failed=%0d", passed, failed);
        $finish;
    end

endmodule
