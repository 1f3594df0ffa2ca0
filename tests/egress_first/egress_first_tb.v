// Egress of a finished tile while the scratchpad holds back the next tile's ingress
`timescale 1ns / 1ps

module egress_first_tb;

    localparam WORDS = 16384;
    localparam TABLE_BEATS = 320;
    localparam TILE_BEATS = 512;
    localparam SETTLE_CYCLES = 200;
    localparam RESET_CYCLES = 20;
    localparam READY_LIMIT = 100;
    localparam RING_LIMIT = 20;
    localparam LOAD_LIMIT = 2000;
    localparam DONE_LIMIT = 20000;
    localparam SHORT_PAUSE = 2000;
    localparam LONG_PAUSE = 5000;

    // A tile's transform takes about 4,130 cycles. The limit leaves 170 more
    // for the bank swap and the first reorder group of the egress.
    localparam EGRESS_START_LIMIT = 4300;

    // what the scratchpad supplies
    localparam IDLE = 0;
    localparam TABLES = 1;
    localparam TILES = 2;

    // when it gives the second tile of the pass
    localparam AT_ONCE = 0;
    localparam AFTER_EGRESS = 1;
    localparam PAUSED = 2;

    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    `include "oxt_ntt_setup.vh"

    `include "oxt_ntt_case.vh"

    // scratchpad state
    integer cycle = 0;
    integer serving = IDLE;
    integer behaviour = AT_ONCE;
    integer pause = 0;
    integer first_tile = 0;
    reg     transform_major = 1'b1;

    integer table_given = 0;
    integer ingress_beats [0:31];
    integer ingress_asked [0:31];
    integer ingress_last [0:31];
    integer ingress_overrun = 0;
    integer egress_beats [0:31];
    integer egress_first [0:31];
    integer egress_overrun = 0;
    integer egress_total = 0;
    reg [4:0] egress_order [0:2 * TILE_BEATS - 1];

    integer   dones = 0;
    reg       done_error = 1'b0;
    integer   done_cycle = 0;
    reg [4:0] offered_tile = 5'd0;
    integer   offered_beat;
    integer   egress_word;

    function may_give;
        input [4:0] tile;
        begin
            if (behaviour == AT_ONCE || tile == first_tile)
                may_give = 1'b1;
            else if (behaviour == AFTER_EGRESS)
                may_give = egress_beats[first_tile] >= TILE_BEATS;
            else
                may_give = cycle - ingress_asked[tile] >= pause;
        end
    endfunction

    // transfers and command ends
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (in_valid === 1'b1 && in_ready === 1'b1) begin
            if (serving == TABLES) begin
                table_given = table_given + 1;
            end else if (serving == TILES) begin
                ingress_beats[offered_tile] = ingress_beats[offered_tile] + 1;
                ingress_last[offered_tile] = cycle;
            end
        end
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            if (egress_beats[out_tile] == 0)
                egress_first[out_tile] = cycle;
            if (egress_beats[out_tile] < TILE_BEATS) begin
                if (transform_major)
                    egress_word = 64 * (8 * out_tile + egress_beats[out_tile] % 8) + egress_beats[out_tile] / 8;
                else
                    egress_word = 64 * (egress_beats[out_tile] / 2) + 2 * out_tile + egress_beats[out_tile] % 2;
                result_image[egress_word] = out_data;
                result_written[egress_word] = 1'b1;
            end else begin
                egress_overrun = egress_overrun + 1;
            end
            if (egress_total < 2 * TILE_BEATS)
                egress_order[egress_total] = out_tile;
            egress_total = egress_total + 1;
            egress_beats[out_tile] = egress_beats[out_tile] + 1;
        end
        // cmd_done is seen one edge after the edge that raised it.
        if (cmd_done === 1'b1) begin
            dones = dones + 1;
            done_error = cmd_error;
            done_cycle = cycle - 1;
        end
    end

    // The scratchpad offers a beat only while in_ready is high, so every
    // offer is taken at the next rising edge.
    always @(negedge clk) begin
        if (serving != IDLE) begin
            in_valid = 1'b0;
            if (in_ready === 1'b1 && serving == TABLES) begin
                if (table_given < TABLE_BEATS) begin
                    in_data = table_beats[table_given];
                    in_valid = 1'b1;
                end
            end else if (in_ready === 1'b1 && serving == TILES) begin
                if (ingress_asked[in_tile] < 0)
                    ingress_asked[in_tile] = cycle;
                if (ingress_beats[in_tile] >= TILE_BEATS) begin
                    ingress_overrun = ingress_overrun + 1;
                end else if (may_give(in_tile)) begin
                    offered_tile = in_tile;
                    offered_beat = ingress_beats[in_tile];
                    in_data = source_image[64 * (offered_beat / 2) + 2 * offered_tile + offered_beat % 2];
                    in_valid = 1'b1;
                end
            end
        end
    end

    // tile-buffer accesses
    // In a pass of two tiles each bank holds one tile, so every macro sees one
    // tile's accesses. A tile's 1024 pairs run in every lane, and each pair reads
    // and writes two words of the lane's transform bank. Ingress writes and
    // egress reads two words a beat, spread evenly over the four lanes.
    localparam MACROS = 8;
    localparam TRANSFORM_ACCESSES = 2 * 1024;
    localparam TRANSFER_ACCESSES = 2 * TILE_BEATS / 4;
    localparam MACRO_WRITES = TRANSFORM_ACCESSES + TRANSFER_ACCESSES;
    localparam MACRO_READS = TRANSFORM_ACCESSES + TRANSFER_ACCESSES;

    wire [MACROS - 1:0] macro_clk;
    wire [MACROS - 1:0] macro_enable;
    wire [MACROS - 1:0] macro_write;
    reg  [8 * 16 - 1:0] macro_name [0:MACROS - 1];

`define TILE_MACRO(index, path) \
    assign macro_clk[index] = dut.u_tilebuf.path.u_macro.clk; \
    assign macro_enable[index] = dut.u_tilebuf.path.u_macro.ce_in; \
    assign macro_write[index] = dut.u_tilebuf.path.u_macro.we_in; \
    initial macro_name[index] = `"path`";

    `TILE_MACRO(0, u_lane0_a)
    `TILE_MACRO(1, u_lane0_b)
    `TILE_MACRO(2, u_lane1_a)
    `TILE_MACRO(3, u_lane1_b)
    `TILE_MACRO(4, u_lane2_a)
    `TILE_MACRO(5, u_lane2_b)
    `TILE_MACRO(6, u_lane3_a)
    `TILE_MACRO(7, u_lane3_b)

`undef TILE_MACRO

    // A write in place of a read changes no data at the ports, because the
    // macro returns the old word and the word is rewritten before its next
    // read, so the accesses are counted inside. Each macro is counted at its
    // own gated clock, as the macro samples ce_in and we_in.
    integer macro_writes [0:MACROS - 1];
    integer macro_reads [0:MACROS - 1];
    integer macro_unknown [0:MACROS - 1];

    genvar macro;

    generate
        for (macro = 0; macro < MACROS; macro = macro + 1) begin : access_count
            always @(posedge macro_clk[macro]) begin
                if (macro_enable[macro] === 1'b1 && macro_write[macro] === 1'b1)
                    macro_writes[macro] = macro_writes[macro] + 1;
                else if (macro_enable[macro] === 1'b1 && macro_write[macro] === 1'b0)
                    macro_reads[macro] = macro_reads[macro] + 1;
                else if (macro_enable[macro] !== 1'b0)
                    macro_unknown[macro] = macro_unknown[macro] + 1;
            end
        end
    endgenerate

    task end_test;
        begin
            $display("RESULT passed=%0d failed=%0d", passed, failed);
            $finish;
        end
    endtask

    reg [8 * 160 - 1:0] text;

    // bounded handshakes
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
                while (ring_in_ready !== 1'b1 && waited < RING_LIMIT) begin
                    @(posedge ring_clk);
                    waited = waited + 1;
                end
                if (ring_in_ready !== 1'b1) begin
                    $sformat(text, "ring byte %0d of a configuration frame not taken in %0d ring cycles", position, RING_LIMIT);
                    check(1'b0, text);
                    end_test;
                end
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
            end
        end
    endtask

    // Returns with done set when command number has ended within limit cycles.
    reg done;

    task wait_done;
        input integer number;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (dones <= number && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
            end
            done = dones > number;
        end
    endtask

    // commands
    function [63:0] load_command;
        input [7:0] id;
        load_command = {42'd0, 5'd0, 5'd0, id, 4'd1};
    endfunction

    // configuration and tables of the case
    task configure;
        integer number;
        begin
            give_frame({setup_words[1][15:0], setup_words[0]});
            repeat (SETTLE_CYCLES) @(negedge clk);
            number = dones;
            table_given = 0;
            serving = TABLES;
            give_command(load_command(setup_words[1][7:0]));
            wait_done(number, LOAD_LIMIT);
            @(negedge clk);
            serving = IDLE;
            in_valid = 1'b0;
            $sformat(text, "table load of %0s: %0s, %0d of %0d beats given", case_dir,
                     !done ? "no cmd_done" : done_error ? "refused" : "accepted", table_given, TABLE_BEATS);
            check(done && !done_error && table_given == TABLE_BEATS, text);
            if (!done || done_error)
                end_test;
        end
    endtask

    task read_case;
        input [1023:0] directory;
        integer index;
        begin
            case_dir = directory;
            for (index = 0; index < WORDS; index = index + 1) begin
                source_image[index] = {112{1'bx}};
                expected_image[index] = {112{1'bx}};
            end
            $readmemh({case_dir, "/setup.hex"}, setup_words);
            $readmemh({case_dir, "/tables.hex"}, table_beats);
            $readmemh({case_dir, "/pass0_in.hex"}, source_image);
            $readmemh({case_dir, "/pass0_out.hex"}, expected_image);
        end
    endtask

    // A pass that does not end leaves the unit waiting on the scratchpad, so
    // the core is reset and configured again for the next run.
    task recover;
        integer waited;
        begin
            @(negedge clk);
            serving = IDLE;
            in_valid = 1'b0;
            rst_n = 1'b0;
            repeat (RESET_CYCLES) @(negedge clk);
            rst_n = 1'b1;
            waited = 0;
            while (cmd_ready !== 1'b1 && waited < READY_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            configure;
        end
    endtask

    task check_tile;
        input [8 * 64 - 1:0] name;
        input integer        tile;
        integer beat;
        integer errors;
        begin
            errors = 0;
            for (beat = 0; beat < TILE_BEATS; beat = beat + 1) begin
                if (transform_major)
                    egress_word = 64 * (8 * tile + beat % 8) + beat / 8;
                else
                    egress_word = 64 * (beat / 2) + 2 * tile + beat % 2;
                if (!result_written[egress_word] || result_image[egress_word] !== expected_image[egress_word])
                    errors = errors + 1;
            end
            $sformat(text, "%0s: %0d egress beats of tile %0d, %0d of %0d words wrong or missing", name,
                     egress_beats[tile], tile, errors, TILE_BEATS);
            check(errors == 0 && egress_beats[tile] == TILE_BEATS, text);
        end
    endtask

    task check_accesses;
        input [8 * 64 - 1:0] name;
        integer index;
        begin
            for (index = 0; index < MACROS; index = index + 1) begin
                $display("  %0s: %0d writes, %0d reads, %0d with ce_in or we_in unknown", macro_name[index],
                         macro_writes[index], macro_reads[index], macro_unknown[index]);
                $sformat(text, "%0s: %0s did %0d writes and %0d reads (%0d unknown), %0d and %0d expected", name,
                         macro_name[index], macro_writes[index], macro_reads[index], macro_unknown[index],
                         MACRO_WRITES, MACRO_READS);
                check(macro_writes[index] == MACRO_WRITES && macro_reads[index] == MACRO_READS
                      && macro_unknown[index] == 0, text);
            end
        end
    endtask

    // One pass over the case's two tiles with the scratchpad behaving as mode says.
    task run_pass;
        input [8 * 64 - 1:0] name;
        input integer        mode;
        input integer        hold;
        reg [63:0] command;
        integer    second_tile;
        integer    number;
        integer    accepted;
        integer    index;
        integer    misplaced;
        begin
            for (index = 0; index < 32; index = index + 1) begin
                ingress_beats[index] = 0;
                ingress_asked[index] = -1;
                ingress_last[index] = -1;
                egress_beats[index] = 0;
                egress_first[index] = -1;
            end
            for (index = 0; index < WORDS; index = index + 1)
                result_written[index] = 1'b0;
            for (index = 0; index < MACROS; index = index + 1) begin
                macro_writes[index] = 0;
                macro_reads[index] = 0;
                macro_unknown[index] = 0;
            end
            ingress_overrun = 0;
            egress_overrun = 0;
            egress_total = 0;

            command = setup_words[3];
            first_tile = command[16:12];
            second_tile = first_tile + 1;
            transform_major = (command[3:0] == 4'd3) == setup_words[0][46];
            behaviour = mode;
            pause = hold;

            @(negedge clk);
            serving = TILES;
            number = dones;
            give_command(command);
            accepted = cycle;
            wait_done(number, DONE_LIMIT);
            @(negedge clk);
            serving = IDLE;
            in_valid = 1'b0;

            // end of the pass
            if (done) begin
                $display("- %-44s cmd_done %0d cycles after acceptance", name, done_cycle - accepted);
                $sformat(text, "%0s: cmd_error high with cmd_done", name);
                check(!done_error, text);
            end else begin
                $sformat(text, "%0s: no cmd_done within %0d cycles of acceptance", name, DONE_LIMIT);
                check(1'b0, text);
                $display("  tile %0d: %0d ingress and %0d egress beats, tile %0d: %0d ingress and %0d egress beats",
                         first_tile, ingress_beats[first_tile], egress_beats[first_tile],
                         second_tile, ingress_beats[second_tile], egress_beats[second_tile]);
                $display("  in_ready %b with in_tile %0d, out_valid %b", in_ready, in_tile, out_valid);
            end

            // first egress beat after the tile's input is in
            if (egress_first[first_tile] < 0 || ingress_last[first_tile] < 0) begin
                $sformat(text, "%0s: no egress beat of tile %0d (%0d of its ingress beats given)", name,
                         first_tile, ingress_beats[first_tile]);
                check(1'b0, text);
            end else begin
                $display("  first egress beat of tile %0d %0d cycles after its last ingress beat", first_tile,
                         egress_first[first_tile] - ingress_last[first_tile]);
                $sformat(text, "%0s: egress of tile %0d starts %0d cycles after its last ingress beat, limit %0d",
                         name, first_tile, egress_first[first_tile] - ingress_last[first_tile], EGRESS_START_LIMIT);
                check(egress_first[first_tile] - ingress_last[first_tile] <= EGRESS_START_LIMIT, text);
            end
            if (ingress_asked[second_tile] >= 0 && ingress_last[second_tile] >= 0)
                $display("  in_ready asked for tile %0d at cycle %0d of the pass, its last beat given at %0d",
                         second_tile, ingress_asked[second_tile] - accepted, ingress_last[second_tile] - accepted);

            // beat counts, tile order and words
            misplaced = 0;
            for (index = 0; index < 2 * TILE_BEATS && index < egress_total; index = index + 1)
                if (egress_order[index] != (index < TILE_BEATS ? first_tile : second_tile))
                    misplaced = misplaced + 1;
            $sformat(text, "%0s: %0d egress beats, %0d out of tile order, %0d beyond a tile, %0d ingress requests beyond a tile",
                     name, egress_total, misplaced, egress_overrun, ingress_overrun);
            check(egress_total == 2 * TILE_BEATS && misplaced == 0 && egress_overrun == 0 && ingress_overrun == 0, text);
            check_tile(name, first_tile);
            check_tile(name, second_tile);

            if (!done)
                recover;
            repeat (SETTLE_CYCLES) @(negedge clk);

            // tile-buffer accesses of the pass and the settling after it
            check_accesses(name);
        end
    endtask

    reg [1023:0] inverse_case;

    initial begin
        if (!$value$plusargs("inverse_case=%s", inverse_case))
            inverse_case = "tests/cases/column_inverse";
        release_resets;

        // forward column pass
        configure;
        run_pass("next ingress after the egress, forward", AFTER_EGRESS, 0);
        run_pass("next ingress paused 2000 cycles, forward", PAUSED, SHORT_PAUSE);

        // inverse column pass, on other tiles and in element-major egress
        read_case(inverse_case);
        configure;
        run_pass("next ingress paused 5000 cycles, inverse", PAUSED, LONG_PAUSE);

        end_test;
    end

endmodule
