// Commands quoting the old and the new configuration identifier
`timescale 1ns / 1ps

module config_id_tb;

    localparam WORDS = 16384;
    localparam TABLE_BEATS = 320;
    localparam TILE_BEATS = 512;
    localparam SETTLE_CYCLES = 200;
    localparam REFUSAL_CYCLES = 8;
    localparam ACTIVATION_CYCLES = 28;
    localparam DONE_LIMIT = 20000;
    localparam COMMANDS = 16;

    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    `include "oxt_ntt_setup.vh"

    `include "oxt_ntt_case.vh"

    // command log, in cycles of clk
    integer cycle = 0;
    integer accepted = 0;
    integer dones = 0;
    integer accept_cycle [0:COMMANDS - 1];
    integer done_cycle [0:COMMANDS - 1];
    reg     done_error [0:COMMANDS - 1];

    // Data ports that move while quiet is set belong to a command that should have been refused.
    reg     quiet = 1'b0;
    integer quiet_ingress = 0;
    integer quiet_egress = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
            if (accepted < COMMANDS)
                accept_cycle[accepted] = cycle;
            accepted = accepted + 1;
        end
        if (cmd_done === 1'b1) begin
            if (dones < COMMANDS) begin
                done_cycle[dones] = cycle - 1;
                done_error[dones] = cmd_error;
            end
            dones = dones + 1;
        end
        if (quiet && in_ready !== 1'b0)
            quiet_ingress = quiet_ingress + 1;
        if (quiet && out_valid !== 1'b0)
            quiet_egress = quiet_egress + 1;
    end

    // egress capture, transform-major after a forward column pass
    integer egress_beats [0:31];
    integer egress_word;
    integer tile;

    initial
        for (tile = 0; tile < 32; tile = tile + 1)
            egress_beats[tile] = 0;

    always @(posedge clk) begin
        if (out_valid === 1'b1) begin
            egress_word = 64 * (8 * out_tile + egress_beats[out_tile] % 8) + egress_beats[out_tile] / 8;
            result_image[egress_word] <= out_data;
            result_written[egress_word] <= 1'b1;
            egress_beats[out_tile] = egress_beats[out_tile] + 1;
        end
    end

    task end_test;
        begin
            $display("RESULT passed=%0d failed=%0d", passed, failed);
            $finish;
        end
    endtask

    // commands
    function [63:0] load_command;
        input [7:0] id;
        load_command = {42'd0, 5'd0, 5'd0, id, 4'd1};
    endfunction

    function [63:0] pass_command;
        input [7:0] id;
        input [4:0] first_tile;
        input [4:0] last_tile;
        pass_command = {42'd0, last_tile, first_tile, id, 4'd2};
    endfunction

    // A command that never ends leaves the unit waiting for beats, so the test stops there.
    task wait_done;
        input integer number;
        integer waited;
        begin
            waited = 0;
            while (dones <= number && waited < DONE_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (dones <= number) begin
                check(1'b0, "a command did not end");
                $display("  command %0d of %0d accepted, %0d cmd_done pulses", number, accepted, dones);
                end_test;
            end
        end
    endtask

    reg [8 * 160 - 1:0] text;

    // Checks the outcome of command number against the interface: accepted or refused,
    // and for a refusal its end within limit cycles of the later of its acceptance and
    // the previous cmd_done.
    task expect_outcome;
        input integer         number;
        input                 refusal;
        input integer         limit;
        input [8 * 64 - 1:0]  name;
        integer start;
        begin
            wait_done(number);
            start = accept_cycle[number];
            if (number > 0 && done_cycle[number - 1] > start)
                start = done_cycle[number - 1];
            $display("- %-52s %0s, cmd_done %0d cycles after it could start", name,
                     done_error[number] ? "refused" : "accepted", done_cycle[number] - start);
            $sformat(text, "%0s: cmd_error %b with cmd_done, expected %b", name, done_error[number], refusal);
            check(done_error[number] === refusal, text);
            if (refusal) begin
                $sformat(text, "%0s: refused %0d cycles after it could start, limit %0d", name,
                         done_cycle[number] - start, limit);
                check(done_cycle[number] - start <= limit, text);
            end
        end
    endtask

    // A refused command transfers nothing on either data port.
    task expect_refusal_alone;
        input [63:0]         command;
        input [8 * 64 - 1:0] name;
        integer number;
        begin
            @(negedge clk);
            quiet = 1'b1;
            quiet_ingress = 0;
            quiet_egress = 0;
            number = accepted;
            send_command(command);
            expect_outcome(number, 1'b1, REFUSAL_CYCLES, name);
            repeat (SETTLE_CYCLES) @(negedge clk);
            quiet = 1'b0;
            $sformat(text, "%0s: in_ready high in %0d cycles, out_valid in %0d", name, quiet_ingress, quiet_egress);
            check(quiet_ingress == 0 && quiet_egress == 0, text);
        end
    endtask

    task send_tables;
        integer beat;
        begin
            for (beat = 0; beat < TABLE_BEATS; beat = beat + 1)
                send_beat(table_beats[beat]);
        end
    endtask

    task send_tile;
        integer beat;
        integer source;
        begin
            while (in_ready !== 1'b1)
                @(negedge clk);
            source = in_tile;
            for (beat = 0; beat < TILE_BEATS; beat = beat + 1)
                send_beat(source_image[64 * (beat / 2) + 2 * source + beat % 2]);
        end
    endtask

    task check_tile;
        input integer        egress_tile;
        input [8 * 64 - 1:0] name;
        integer beat;
        integer errors;
        begin
            errors = 0;
            for (beat = 0; beat < TILE_BEATS; beat = beat + 1) begin
                word = 64 * (8 * egress_tile + beat % 8) + beat / 8;
                if (!result_written[word] || result_image[word] !== expected_image[word])
                    errors = errors + 1;
            end
            $sformat(text, "%0s: %0d egress beats of tile %0d, %0d of %0d words wrong", name,
                     egress_beats[egress_tile], egress_tile, errors, TILE_BEATS);
            check(errors == 0 && egress_beats[egress_tile] == TILE_BEATS, text);
        end
    endtask

    reg [79:0] first_payload;
    reg [79:0] second_payload;
    reg [79:0] third_payload;
    reg [7:0]  first_id;
    reg [7:0]  second_id;
    reg [7:0]  third_id;
    integer    number;

    initial begin
        release_resets;

        // Three configurations that differ only in config_id.
        first_payload = {setup_words[1][15:0], setup_words[0]};
        first_id = first_payload[71:64];
        second_id = ~first_id;
        third_id = first_id ^ 8'h0f;
        second_payload = {first_payload[79:72], second_id, first_payload[63:0]};
        third_payload = {first_payload[79:72], third_id, first_payload[63:0]};

        // first configuration and a table load under it
        send_frame(first_payload);
        repeat (SETTLE_CYCLES) @(negedge clk);
        number = accepted;
        send_command(load_command(first_id));
        send_tables;
        expect_outcome(number, 1'b0, 0, "load quoting the first identifier");

        // The second configuration becomes active with no command running.
        repeat (SETTLE_CYCLES) @(negedge clk);
        send_frame(second_payload);
        repeat (SETTLE_CYCLES) @(negedge clk);

        expect_refusal_alone(pass_command(first_id, 5'd0, 5'd0), "pass quoting the old identifier");

        // The tables stay valid, since modulus and recipe are unchanged.
        number = accepted;
        send_command(pass_command(second_id, 5'd0, 5'd0));
        send_tile;
        expect_outcome(number, 1'b0, 0, "pass quoting the new identifier");
        check_tile(0, "pass quoting the new identifier");

        expect_refusal_alone(load_command(first_id), "load quoting the old identifier");

        number = accepted;
        send_command(load_command(second_id));
        send_tables;
        expect_outcome(number, 1'b0, 0, "load quoting the new identifier");

        // The third configuration arrives while a pass runs, with two loads waiting.
        // It becomes active after the pass, so the load quoting the second
        // identifier is refused and the one quoting the third is accepted.
        repeat (SETTLE_CYCLES) @(negedge clk);
        number = accepted;
        send_command(pass_command(second_id, 5'd1, 5'd1));
        fork
            send_tile;
            send_frame(third_payload);
        join
        send_command(load_command(second_id));
        send_command(load_command(third_id));
        $sformat(text, "pass still running when both loads were accepted (%0d cmd_done pulses)", dones - number);
        check(dones == number, text);
        expect_outcome(number, 1'b0, 0, "pass running while the third configuration arrives");
        check_tile(1, "pass running while the third configuration arrives");
        expect_outcome(number + 1, 1'b1, ACTIVATION_CYCLES, "waiting load quoting the replaced identifier");
        send_tables;
        expect_outcome(number + 2, 1'b0, 0, "waiting load quoting the third identifier");

        repeat (SETTLE_CYCLES) @(negedge clk);
        expect_refusal_alone(pass_command(second_id, 5'd0, 5'd0), "pass quoting the replaced identifier");

        // one cmd_done for every accepted command
        repeat (SETTLE_CYCLES) @(negedge clk);
        $sformat(text, "%0d commands accepted, %0d cmd_done pulses", accepted, dones);
        check(accepted == dones && accepted == 9, text);

        end_test;
    end

endmodule
