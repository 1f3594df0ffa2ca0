// Top-level testbench of oxt_ntt
`timescale 1ns / 1ps

module oxt_ntt_tb;

    localparam int WORDS = 16384;
    localparam int TILE_BEATS = 512;
    localparam int TABLE_BEATS = 320;
    localparam int SLOTS = 4;
    localparam int FAIL_LIMIT = 20;
    localparam logic [111:0] UNSET_WORD = {112{1'b1}};

    // A refusal ends within 8 cycles of its start, and the start follows acceptance
    // by a cycle and the done pulse its register by another. After an update the
    // start also waits for activation and the 17-cycle g^-1 loop.
    localparam int REFUSAL_LIMIT = 10;
    localparam int UPDATE_LIMIT = REFUSAL_LIMIT + 17 + 3;

    localparam logic [3:0] OP_LOAD = 4'd1;
    localparam logic [3:0] OP_COLUMN = 4'd2;
    localparam logic [3:0] OP_ROW = 4'd3;

    // options
    string  test_name = "column_forward";
    string  cases_dir = "tests/cases";
    int     seed = 1;
    real    period_ns = 1.0;
    real    ring_period_ns = 10.0;
    longint cycle_limit = 3000000;
    bit     verbose = 1'b0;

    // clocks
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        ring_period_ns = 10.0 * period_ns;
        void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
        verbose = $test$plusargs("verbose");
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                // The ring starts at an odd phase so that its edges never meet the core's.
                #(0.37 * ring_period_ns);
                forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
            end
        join_none
    end

    // ports
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic [111:0] in_data = '0;
    wire          in_ready;
    wire  [4:0]   in_tile;
    wire          out_valid;
    wire  [111:0] out_data;
    wire  [4:0]   out_tile;
    logic         out_ready = 1'b0;
    logic         cmd_valid = 1'b0;
    logic [63:0]  cmd_data = '0;
    wire          cmd_ready;
    wire          cmd_done;
    wire          cmd_error;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = '0;
    wire          ring_in_ready;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;
    logic         ring_out_ready = 1'b1;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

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
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // random numbers
    // A private generator keeps every run repeatable whatever seeds $urandom.
    int unsigned random_state = 32'h2545f491;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    function automatic bit chance(int per_mille);
        return per_mille > 0 && int'(random32() % 1000) < per_mille;
    endfunction

    // reporting
    int    failures = 0;
    string step = "power-on";

    task automatic fail(input string text);
        failures++;
        if (failures <= FAIL_LIMIT)
            $display("BENCH FAIL at %0.3f ns (%s, step %s): %s", $realtime, test_name, step, text);
        if (failures == FAIL_LIMIT) begin
            $display("BENCH FAIL: %0d failures, run stopped", failures);
            $finish;
        end
    endtask

    task automatic note(input string text);
        if (verbose)
            $display("%0.3f ns: %s", $realtime, text);
    endtask

    task automatic set_step(input string name);
        step = name;
        note({"step ", name});
    endtask

    // common functions
    function automatic int reverse_bits(int value, int bits);
        int result = 0;
        for (int i = 0; i < bits; i++)
            result = (result << 1) | ((value >> i) & 1);
        return result;
    endfunction

    function automatic int expected_in_tile(bit row, int galois, int tile);
        int source_row;
        if (!row)
            return tile;
        source_row = ((galois * (2 * reverse_bits(tile, 5) + 1) - 1) / 2) % 256;
        return reverse_bits(source_row % 32, 5);
    endfunction

    function automatic int element_major_word(int tile, int beat);
        return 64 * (beat >> 1) + 2 * tile + (beat & 1);
    endfunction

    function automatic int transform_major_word(int tile, int beat);
        return 64 * (8 * tile + (beat & 7)) + (beat >> 3);
    endfunction

    function automatic logic [63:0] command_word(logic [3:0] opcode, logic [7:0] id, int first_tile, int last_tile);
        return {42'd0, 5'(last_tile), 5'(first_tile), id, opcode};
    endfunction

    function automatic logic [79:0] make_payload(logic [27:0] q, logic [17:0] recipe, bit inverse, int galois, logic [7:0] id);
        return {8'd0, id, 17'(galois), inverse, recipe, q};
    endfunction

    function automatic logic [79:0] with_id(logic [79:0] payload, logic [7:0] id);
        payload[71:64] = id;
        return payload;
    endfunction

    function automatic logic [79:0] with_mode(logic [79:0] payload, bit inverse, int galois);
        payload[46] = inverse;
        payload[63:47] = 17'(galois);
        return payload;
    endfunction

    // The enabled digits move one slot up, so the field changes and c does not.
    function automatic logic [17:0] rotate_recipe(logic [17:0] recipe);
        return {recipe[11:0], recipe[17:12]};
    endfunction

    function automatic bit payload_legal(logic [79:0] payload);
        int value = 0;
        logic [5:0] digit;
        if (payload[16:0] != 17'd1)
            return 1'b0;
        for (int d = 0; d < 3; d++) begin
            digit = payload[28 + 6 * d +: 6];
            if (digit[5]) begin
                if (digit[3:0] > 4'd11)
                    return 1'b0;
                value += digit[4] ? -(1 << digit[3:0]) : (1 << digit[3:0]);
            end
        end
        if (value < 1 || value != int'(payload[27:17]))
            return 1'b0;
        if (!payload[47] || payload[79:72] != 8'd0)
            return 1'b0;
        return 1'b1;
    endfunction

    // Configuration model of the bench
    // Tests move it at points where the unit's state is certain.
    bit          model_active_valid = 1'b0;
    logic [79:0] model_active = '0;
    bit          model_tables_valid = 1'b0;
    logic [45:0] model_tables_key = '0;

    task automatic model_activate(input logic [79:0] payload);
        model_active = payload;
        model_active_valid = payload_legal(payload);
        if (payload[45:0] != model_tables_key)
            model_tables_valid = 1'b0;
    endtask

    task automatic model_core_reset();
        model_active_valid = 1'b0;
        model_tables_valid = 1'b0;
    endtask

    task automatic model_load();
        model_tables_valid = 1'b1;
        model_tables_key = model_active[45:0];
    endtask

    function automatic bit predict_error(logic [63:0] word);
        logic [3:0] opcode = word[3:0];
        int first_tile = int'(word[16:12]);
        int last_tile = int'(word[21:17]);
        if (opcode != OP_LOAD && opcode != OP_COLUMN && opcode != OP_ROW)
            return 1'b1;
        if (word[63:22] != '0)
            return 1'b1;
        if (opcode == OP_LOAD && (first_tile != 0 || last_tile != 0))
            return 1'b1;
        if (opcode != OP_LOAD && first_tile > last_tile)
            return 1'b1;
        if (!model_active_valid)
            return 1'b1;
        if (word[11:4] != model_active[71:64])
            return 1'b1;
        if (opcode != OP_LOAD && !model_tables_valid)
            return 1'b1;
        return 1'b0;
    endfunction

    // images and tables
    // Slot s holds words s * WORDS to s * WORDS + WORDS - 1.
    logic [111:0] source_image   [0:SLOTS * WORDS - 1];
    logic [111:0] expected_image [0:SLOTS * WORDS - 1];
    logic [111:0] result_image   [0:SLOTS * WORDS - 1];
    bit           result_written [0:SLOTS * WORDS - 1];
    logic [111:0] table_beats    [0:SLOTS * TABLE_BEATS - 1];

    // jobs and commands
    typedef struct {
        int  serial;
        bit  load;
        bit  row;
        bit  transform_major;
        bit  maybe;
        bit  measure;
        bit  whole;
        int  slot;
        int  first_tile;
        int  last_tile;
        int  galois;
    } job_t;

    typedef struct {
        logic [63:0] word;
        bit          expect_error;
        bit          either;
        bit          has_job;
        int          limit;
        job_t        job;
    } command_t;

    int       job_serial = 0;
    command_t command_queue [$];
    command_t command_current;
    command_t outstanding [$];
    longint   outstanding_accepted [$];
    bit       command_drop = 1'b0;
    longint   last_done_cycle = 0;
    int       commands_done = 0;
    int       commands_refused = 0;
    int       most_outstanding = 0;
    bit       last_either_refused = 1'b0;
    longint   refusal_cycles_max = 0;

    job_t     ingress_jobs [$];
    job_t     egress_jobs [$];

    // ingress state
    int       ingress_tile_index = 0;
    int       ingress_beat = 0;
    bit       ingress_tile_known = 1'b0;
    int       ingress_tile = 0;
    int       ingress_beats_of_job = 0;
    bit       ingress_seen_ready = 1'b0;
    bit       ingress_drop = 1'b0;
    bit       ingress_early = 1'b0;
    int       ingress_early_slot = 0;
    int       ingress_gap_per_mille = 0;
    int       ingress_long_gap_per_mille = 0;
    int       ingress_gap_left = 0;
    longint   ingress_beats_total = 0;

    // egress state
    int       egress_tile_index = 0;
    int       egress_beat = 0;
    int       egress_tiles_done = 0;
    int       egress_serial = -1;
    int       egress_low_per_mille = 0;
    int       egress_long_low_per_mille = 0;
    int       egress_low_left = 0;
    bit       egress_waiting = 1'b0;
    logic [111:0] egress_held_data = '0;
    logic [4:0]   egress_held_tile = '0;
    longint   egress_previous_first = -1;
    longint   tile_cycles_max = 0;
    int       tile_intervals = 0;
    longint   egress_beats_total = 0;
    int       passes_checked = 0;

    // core reset state
    longint   cycle = 0;
    longint   last_progress = 0;
    longint   stall_limit = 40000;
    int       core_low = 0;
    int       core_high = 0;
    bit       core_armed = 1'b0;

    // ring state
    logic [7:0] ring_queue [$];
    int       ring_driver_next = 0;
    bit       ring_drop = 1'b0;
    int       ring_gap_per_mille = 0;
    int       ring_stall_per_mille = 0;
    int       ring_stall_left = 0;
    longint   ring_cycle = 0;
    int       ring_low = 0;
    int       ring_high = 0;
    bit       ring_armed = 1'b0;
    int       ring_position = 0;
    bit       ring_frame_taken = 1'b0;
    logic [79:0] ring_payload = '0;
    int       ring_updates = 0;
    real      ring_update_time = 0.0;
    logic [7:0] ring_expected [$];
    longint   ring_expected_cycle [$];
    longint   ring_last_out_low = 0;
    int       ring_out_high_run = 0;
    bit       ring_out_waiting = 1'b0;
    logic [7:0] ring_out_held = '0;
    int       ring_hold_edges = 0;
    int       ring_hold_edges_max = 0;
    int       ring_holds = 0;
    // The hold lasts for the whole four-phase handshake of the previous update.
    int       ring_hold_limit = 8;
    longint   ring_bytes_in = 0;
    longint   ring_bytes_out = 0;

    // core monitor
    bit ready_quiet;
    bit output_quiet;

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            core_low++;
            core_high = 0;
            core_armed = 1'b1;
        end else begin
            core_high++;
            core_low = 0;
        end
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: %0d core cycles", cycle));
            $display("BENCH FAIL: watchdog");
            $finish;
        end

        // A tile ends well within the stall limit even behind a slow scratchpad.
        if (outstanding.size() == 0 || (in_valid && in_ready) || (out_valid && out_ready) || cmd_done || !rst_n)
            last_progress = cycle;
        if (cycle - last_progress > stall_limit) begin
            fail($sformatf("no progress for %0d cycles with %0d commands open (ingress tile index %0d beat %0d, egress tile index %0d beat %0d)",
                           stall_limit, outstanding.size(), ingress_tile_index, ingress_beat, egress_tile_index, egress_beat));
            $display("BENCH FAIL: watchdog");
            $finish;
        end

        // Per the reset synchronizer: three flops, ready cleared from the second.
        ready_quiet = core_armed && (core_low >= 4 || (core_low == 0 && core_high <= 3));
        output_quiet = core_armed && core_low >= 5;
        if (core_armed && core_low + core_high > 3) begin
            if (ready_quiet && in_ready)
                fail($sformatf("in_ready high in core reset (%0d edges low, %0d high)", core_low, core_high));
            if (ready_quiet && cmd_ready)
                fail($sformatf("cmd_ready high in core reset (%0d edges low, %0d high)", core_low, core_high));
            if (output_quiet && out_valid)
                fail("out_valid high in core reset");
            if (output_quiet && cmd_done)
                fail("cmd_done high in core reset");
            monitor_commands();
            monitor_ingress();
            monitor_egress();
        end
        if (core_low == 4)
            flush_core();
    end

    task automatic flush_core();
        outstanding.delete();
        outstanding_accepted.delete();
        ingress_jobs.delete();
        egress_jobs.delete();
        ingress_tile_index = 0;
        ingress_beat = 0;
        ingress_tile_known = 1'b0;
        ingress_beats_of_job = 0;
        ingress_seen_ready = 1'b0;
        egress_tile_index = 0;
        egress_beat = 0;
        egress_tiles_done = 0;
        egress_waiting = 1'b0;
        egress_previous_first = -1;
        if (in_valid)
            ingress_drop = 1'b1;
    endtask

    // commands
    function automatic int job_index(ref job_t jobs [$], input int serial);
        foreach (jobs[i])
            if (jobs[i].serial == serial)
                return i;
        return -1;
    endfunction

    task automatic monitor_commands();
        command_t finished;
        longint accepted;
        longint start;
        int index;

        if (cmd_done) begin
            if (outstanding.size() == 0) begin
                fail($sformatf("cmd_done (error %0d) with no command outstanding", cmd_error));
            end else begin
                finished = outstanding.pop_front();
                accepted = outstanding_accepted.pop_front();
                start = accepted > last_done_cycle ? accepted : last_done_cycle;
                commands_done++;
                if (cmd_error)
                    commands_refused++;
                if (finished.either)
                    last_either_refused = cmd_error;
                if (!finished.either && cmd_error != finished.expect_error)
                    fail($sformatf("command %h ended with cmd_error %0d, expected %0d",
                                   finished.word, cmd_error, finished.expect_error));
                if (cmd_error && finished.limit == REFUSAL_LIMIT && cycle - start > refusal_cycles_max)
                    refusal_cycles_max = cycle - start;
                if (cmd_error && finished.limit > 0 && cycle - start > finished.limit)
                    fail($sformatf("refusal of command %h took %0d cycles from its start (limit %0d)",
                                   finished.word, cycle - start, finished.limit));
                if (finished.has_job) begin
                    if (cmd_error) begin
                        index = job_index(ingress_jobs, finished.job.serial);
                        if (index == 0 && (ingress_beats_of_job > 0 || ingress_tile_index > 0))
                            fail($sformatf("refused command %h transferred %0d ingress beats",
                                           finished.word, ingress_beats_of_job + TILE_BEATS * ingress_tile_index));
                        if (index >= 0) begin
                            if (index == 0) begin
                                ingress_tile_index = 0;
                                ingress_beat = 0;
                                ingress_tile_known = 1'b0;
                                ingress_beats_of_job = 0;
                                ingress_seen_ready = 1'b0;
                                if (in_valid)
                                    ingress_drop = 1'b1;
                            end
                            ingress_jobs.delete(index);
                        end
                        index = job_index(egress_jobs, finished.job.serial);
                        if (index >= 0) begin
                            if (index == 0 && egress_serial == finished.job.serial && (egress_beat > 0 || egress_tile_index > 0))
                                fail($sformatf("refused command %h sent egress beats", finished.word));
                            egress_jobs.delete(index);
                        end
                    end else begin
                        if (job_index(ingress_jobs, finished.job.serial) >= 0)
                            fail($sformatf("command %h ended before its last ingress beat (tile index %0d, beat %0d)",
                                           finished.word, ingress_tile_index, ingress_beat));
                        if (job_index(egress_jobs, finished.job.serial) >= 0)
                            fail($sformatf("command %h ended before its last egress beat (tile index %0d, beat %0d)",
                                           finished.word, egress_tile_index, egress_beat));
                    end
                end
            end
            last_done_cycle = cycle;
        end

        if (cmd_valid && cmd_ready) begin
            if (ready_quiet)
                fail($sformatf("command %h accepted in core reset", command_current.word));
            outstanding.push_back(command_current);
            outstanding_accepted.push_back(cycle);
            if (outstanding.size() > most_outstanding)
                most_outstanding = outstanding.size();
            if (outstanding.size() > 3)
                fail($sformatf("command %h accepted with two commands already waiting", command_current.word));
            if (command_current.has_job && (!command_current.expect_error || command_current.either)) begin
                ingress_jobs.push_back(command_current.job);
                if (!command_current.job.load)
                    egress_jobs.push_back(command_current.job);
            end
            command_drop = 1'b1;
        end
    endtask

    always @(negedge clk) begin
        if (command_drop) begin
            cmd_valid = 1'b0;
            command_drop = 1'b0;
        end
        if (!cmd_valid && command_queue.size() > 0) begin
            command_current = command_queue.pop_front();
            cmd_data = command_current.word;
            cmd_valid = 1'b1;
        end
    end

    // ingress
    function automatic bit previous_command_ended(int serial);
        return outstanding.size() > 0 && outstanding[0].has_job && outstanding[0].job.serial == serial;
    endfunction

    task automatic monitor_ingress();
        job_t job;
        int expected;
        int tile;
        logic [111:0] beat_data;

        if (ingress_jobs.size() == 0) begin
            if (in_ready && !ready_quiet)
                fail("in_ready high with no load or pass running");
            if (in_valid && in_ready)
                fail($sformatf("ingress beat taken with no transfer expected (in_tile %0d)", in_tile));
            if (in_valid && in_ready)
                ingress_drop = 1'b1;
            return;
        end
        job = ingress_jobs[0];

        if (in_ready)
            ingress_seen_ready = 1'b1;

        // tile of the next beats
        if (!job.load && in_ready) begin
            tile = job.first_tile + ingress_tile_index;
            if (!ingress_tile_known) begin
                expected = expected_in_tile(job.row, job.galois, tile);
                if (int'(in_tile) != expected)
                    fail($sformatf("in_tile %0d for output tile %0d (%s pass, g %0d), expected %0d",
                                   in_tile, tile, job.row ? "row" : "column", job.galois, expected));
                if (ingress_tile_index >= 2 && !(egress_serial == job.serial && egress_tiles_done >= ingress_tile_index - 1))
                    fail($sformatf("in_ready raised for tile %0d before the egress of tile %0d ended",
                                   tile, tile - 2));
                if (ingress_tile_index == 0 && !previous_command_ended(job.serial))
                    fail("in_ready raised for a pass before the previous command ended");
                ingress_tile = int'(in_tile);
                ingress_tile_known = 1'b1;
            end else if (int'(in_tile) != ingress_tile) begin
                fail($sformatf("in_tile moved from %0d to %0d inside a tile", ingress_tile, in_tile));
            end
        end

        if (!(in_valid && in_ready))
            return;
        ingress_drop = 1'b1;
        ingress_beats_total++;
        if (ingress_beats_of_job == 0 && ingress_tile_index == 0 && !previous_command_ended(job.serial))
            fail("ingress beat taken before the previous command ended");
        if (job.load) begin
            if (in_tile != 5'd0)
                fail($sformatf("in_tile %0d during a table load, beat %0d", in_tile, ingress_beat));
            beat_data = table_beats[job.slot * TABLE_BEATS + ingress_beat];
        end else begin
            beat_data = source_image[job.slot * WORDS + element_major_word(ingress_tile, ingress_beat)];
        end
        if (in_data != beat_data)
            fail("bench error: ingress data changed under in_valid");
        ingress_beat++;
        ingress_beats_of_job++;
        if (job.load) begin
            if (ingress_beat == TABLE_BEATS) begin
                void'(ingress_jobs.pop_front());
                ingress_beat = 0;
                ingress_beats_of_job = 0;
                ingress_seen_ready = 1'b0;
            end
        end else if (ingress_beat == TILE_BEATS) begin
            ingress_beat = 0;
            ingress_tile_known = 1'b0;
            ingress_tile_index++;
            if (job.first_tile + ingress_tile_index > job.last_tile) begin
                void'(ingress_jobs.pop_front());
                ingress_tile_index = 0;
                ingress_beats_of_job = 0;
                ingress_seen_ready = 1'b0;
            end
        end
    endtask

    always @(negedge clk) begin
        job_t job;
        if (ingress_drop) begin
            in_valid = 1'b0;
            ingress_drop = 1'b0;
        end
        if (!in_valid) begin
            if (ingress_gap_left > 0) begin
                ingress_gap_left--;
            end else if (chance(ingress_long_gap_per_mille)) begin
                ingress_gap_left = random_range(20, 400);
            end else if (!chance(ingress_gap_per_mille)) begin
                if (ingress_jobs.size() > 0) begin
                    job = ingress_jobs[0];
                    if (job.load && (!job.maybe || ingress_seen_ready)) begin
                        in_data = table_beats[job.slot * TABLE_BEATS + ingress_beat];
                        in_valid = 1'b1;
                    end else if (!job.load && ingress_tile_known) begin
                        in_data = source_image[job.slot * WORDS + element_major_word(ingress_tile, ingress_beat)];
                        in_valid = 1'b1;
                    end
                end else if (ingress_early) begin
                    in_data = table_beats[ingress_early_slot * TABLE_BEATS];
                    in_valid = 1'b1;
                end
            end
        end
    end

    // egress
    task automatic check_pass(input job_t job);
        int word;
        int errors = 0;
        for (int tile = job.first_tile; tile <= job.last_tile; tile++) begin
            for (int beat = 0; beat < TILE_BEATS; beat++) begin
                word = job.transform_major ? transform_major_word(tile, beat) : element_major_word(tile, beat);
                if (!result_written[job.slot * WORDS + word] ||
                    result_image[job.slot * WORDS + word] != expected_image[job.slot * WORDS + word])
                    errors++;
            end
        end
        if (errors > 0)
            fail($sformatf("pass of tiles %0d to %0d: %0d destination words differ from the expected image",
                           job.first_tile, job.last_tile, errors));
        errors = 0;
        if (job.whole)
            for (int word = 0; word < WORDS; word++)
                if (expected_image[job.slot * WORDS + word] != UNSET_WORD && !result_written[job.slot * WORDS + word])
                    errors++;
        if (errors > 0)
            fail($sformatf("pass of tiles %0d to %0d left %0d listed words unwritten", job.first_tile, job.last_tile, errors));
        passes_checked++;
    endtask

    task automatic monitor_egress();
        job_t job;
        int tile;
        int word;
        int index;
        logic [111:0] expected;

        if (egress_waiting && !output_quiet && core_low == 0) begin
            if (!out_valid)
                fail("out_valid fell before the beat was taken");
            else if (out_data != egress_held_data || out_tile != egress_held_tile)
                fail("out_data or out_tile changed before the beat was taken");
        end
        egress_waiting = out_valid && !out_ready;
        egress_held_data = out_data;
        egress_held_tile = out_tile;

        if (!(out_valid && out_ready))
            return;
        egress_beats_total++;
        if (egress_jobs.size() == 0) begin
            fail($sformatf("egress beat with no pass running (out_tile %0d, data %h)", out_tile, out_data));
            return;
        end
        job = egress_jobs[0];
        if (egress_serial != job.serial) begin
            // Each pass writes a fresh destination buffer.
            for (int clear_tile = job.first_tile; clear_tile <= job.last_tile; clear_tile++)
                for (int beat = 0; beat < TILE_BEATS; beat++)
                    result_written[job.slot * WORDS + (job.transform_major ? transform_major_word(clear_tile, beat)
                                                                           : element_major_word(clear_tile, beat))] = 1'b0;
            egress_serial = job.serial;
            egress_tile_index = 0;
            egress_beat = 0;
            egress_tiles_done = 0;
            egress_previous_first = -1;
        end
        tile = job.first_tile + egress_tile_index;
        if (int'(out_tile) != tile)
            fail($sformatf("out_tile %0d, expected %0d (beat %0d)", out_tile, tile, egress_beat));
        index = job_index(ingress_jobs, job.serial);
        if (index == 0 && ingress_tile_index <= egress_tile_index)
            fail($sformatf("egress of tile %0d began before its ingress ended", tile));
        word = job.transform_major ? transform_major_word(tile, egress_beat) : element_major_word(tile, egress_beat);
        if (result_written[job.slot * WORDS + word])
            fail($sformatf("scratchpad word %0d written twice (tile %0d, beat %0d)", word, tile, egress_beat));
        expected = expected_image[job.slot * WORDS + word];
        if (out_data != expected)
            fail($sformatf("tile %0d beat %0d word %0d: expected %h, seen %h",
                           tile, egress_beat, word, expected, out_data));
        result_image[job.slot * WORDS + word] = out_data;
        result_written[job.slot * WORDS + word] = 1'b1;

        if (egress_beat == 0) begin
            if (egress_previous_first >= 0 && job.measure) begin
                tile_intervals++;
                if (cycle - egress_previous_first > tile_cycles_max)
                    tile_cycles_max = cycle - egress_previous_first;
            end
            egress_previous_first = cycle;
        end
        egress_beat++;
        if (egress_beat == TILE_BEATS) begin
            egress_beat = 0;
            egress_tiles_done++;
            egress_tile_index++;
            if (job.first_tile + egress_tile_index > job.last_tile) begin
                void'(egress_jobs.pop_front());
                check_pass(job);
            end
        end
    endtask

    always @(negedge clk) begin
        if (egress_low_left > 0) begin
            egress_low_left--;
            out_ready = 1'b0;
        end else if (chance(egress_long_low_per_mille)) begin
            egress_low_left = random_range(50, 3000);
            out_ready = 1'b0;
        end else begin
            out_ready = !chance(egress_low_per_mille);
        end
    end

    // ring monitor
    bit ring_ready_quiet;
    bit ring_output_quiet;

    function automatic logic [7:0] header_out(logic [7:0] header);
        if (header == 8'h00)
            return 8'h80;
        if (header <= 8'h7f)
            return header - 8'd1;
        return header;
    endfunction

    always @(posedge ring_clk) begin
        ring_cycle++;
        if (!ring_rst_n) begin
            ring_low++;
            ring_high = 0;
            ring_armed = 1'b1;
        end else begin
            ring_high++;
            ring_low = 0;
        end
        ring_ready_quiet = ring_armed && (ring_low >= 4 || (ring_low == 0 && ring_high <= 3));
        ring_output_quiet = ring_armed && ring_low >= 5;
        if (ring_armed && ring_low + ring_high > 3) begin
            if (ring_ready_quiet && ring_in_ready)
                fail($sformatf("ring_in_ready high in ring reset (%0d edges low, %0d high)", ring_low, ring_high));
            if (ring_output_quiet && ring_out_valid)
                fail("ring_out_valid high in ring reset");
            monitor_ring_out();
            monitor_ring_in();
        end
        if (ring_low == 4) begin
            // The slice and the frame in progress are dropped, so the sender
            // drops the rest of its frame too and starts again at a header.
            if (!(ring_in_valid && ring_driver_next == 1)) begin
                if (ring_in_valid)
                    ring_drop = 1'b1;
                repeat ((11 - ring_driver_next) % 11)
                    if (ring_queue.size() > 0)
                        void'(ring_queue.pop_front());
                ring_driver_next = 0;
            end
            ring_expected.delete();
            ring_expected_cycle.delete();
            ring_position = 0;
            ring_frame_taken = 1'b0;
            ring_out_waiting = 1'b0;
        end
    end

    task automatic monitor_ring_out();
        logic [7:0] expected;
        longint accepted;

        if (ring_out_waiting && ring_low == 0) begin
            if (!ring_out_valid)
                fail("ring_out_valid fell before the byte was taken");
            else if (ring_out_data != ring_out_held)
                fail("ring_out_data changed before the byte was taken");
        end
        ring_out_waiting = ring_out_valid && !ring_out_ready;
        ring_out_held = ring_out_data;

        if (ring_out_valid && ring_out_ready) begin
            ring_bytes_out++;
            if (ring_expected.size() == 0) begin
                fail($sformatf("ring byte %h sent with nothing to pass on", ring_out_data));
            end else begin
                expected = ring_expected.pop_front();
                accepted = ring_expected_cycle.pop_front();
                if (ring_out_data != expected)
                    fail($sformatf("ring byte %h passed on, expected %h", ring_out_data, expected));
                if (ring_last_out_low <= accepted && ring_cycle - accepted > 2)
                    fail($sformatf("ring byte %h took %0d ring cycles with ring_out_ready high", expected, ring_cycle - accepted));
            end
        end
        if (!ring_out_ready) begin
            ring_last_out_low = ring_cycle;
            ring_out_high_run = 0;
        end else begin
            ring_out_high_run++;
        end
    endtask

    task automatic monitor_ring_in();
        if (ring_in_valid && !ring_in_ready && !ring_ready_quiet && ring_out_high_run > 3) begin
            if (ring_position == 1 && ring_frame_taken) begin
                ring_hold_edges++;
                if (ring_hold_edges == 1)
                    ring_holds++;
                if (ring_hold_edges > ring_hold_edges_max)
                    ring_hold_edges_max = ring_hold_edges;
                if (ring_hold_edges == ring_hold_limit + 1 && core_low == 0 && core_high > 20)
                    fail($sformatf("first payload byte of an update held for more than %0d ring cycles", ring_hold_limit));
            end else begin
                fail($sformatf("ring byte %h held at frame position %0d with ring_out_ready high", ring_in_data, ring_position));
            end
        end

        if (!(ring_in_valid && ring_in_ready))
            return;
        if (ring_ready_quiet)
            fail("ring byte accepted in ring reset");
        ring_drop = 1'b1;
        ring_bytes_in++;
        ring_expected_cycle.push_back(ring_cycle);
        if (ring_position == 0) begin
            ring_expected.push_back(header_out(ring_in_data));
            ring_frame_taken = ring_in_data == 8'h00 || ring_in_data == 8'hff;
        end else begin
            ring_expected.push_back(ring_in_data);
            ring_payload[8 * (ring_position - 1) +: 8] = ring_in_data;
        end
        if (ring_position == 1)
            ring_hold_edges = 0;
        ring_position++;
        if (ring_position == 11) begin
            ring_position = 0;
            if (ring_frame_taken) begin
                ring_updates++;
                ring_update_time = $realtime;
            end
        end
    endtask

    always @(negedge ring_clk) begin
        if (ring_drop) begin
            ring_in_valid = 1'b0;
            ring_drop = 1'b0;
        end
        if (!ring_in_valid && ring_queue.size() > 0 && !chance(ring_gap_per_mille)) begin
            ring_in_data = ring_queue.pop_front();
            ring_in_valid = 1'b1;
            ring_driver_next = (ring_driver_next + 1) % 11;
        end
        if (ring_stall_left > 0) begin
            ring_stall_left--;
            ring_out_ready = 1'b0;
        end else if (chance(ring_stall_per_mille)) begin
            ring_stall_left = random_range(1, 24);
            ring_out_ready = 1'b0;
        end else begin
            ring_out_ready = 1'b1;
        end
    end

    // waits
    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_ring(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    task automatic wait_ring_idle();
        longint start = cycle;
        while (ring_queue.size() > 0 || ring_in_valid) begin
            @(posedge ring_clk);
            if (cycle - start > 20000) begin
                fail("ring bytes not taken within 20000 cycles");
                return;
            end
        end
    endtask

    // Covers the crossing (3 ring and 8 core cycles), activation and the g^-1 loop.
    task automatic wait_update();
        wait_ring_idle();
        wait_ring(6);
        wait_core(48);
    endtask

    task automatic wait_commands(input longint limit = 2000000);
        longint start = cycle;
        while (command_queue.size() > 0 || cmd_valid || outstanding.size() > 0) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%0d commands still open after %0d cycles (ingress job %0d, tile index %0d, beat %0d; egress tile index %0d, beat %0d)",
                               outstanding.size() + command_queue.size(), limit, ingress_jobs.size(),
                               ingress_tile_index, ingress_beat, egress_tile_index, egress_beat));
                return;
            end
        end
        @(posedge clk);
    endtask

    task automatic wait_accepted();
        longint start = cycle;
        while (command_queue.size() > 0 || cmd_valid) begin
            @(posedge clk);
            if (cycle - start > 2000000) begin
                fail("command not accepted within 2000000 cycles");
                return;
            end
        end
    endtask

    // Returns at the edge after the one that raised cmd_done.
    task automatic wait_done_pulse();
        longint start = cycle;
        do begin
            @(negedge clk);
            if (cycle - start > 200000) begin
                fail("no cmd_done within 200000 cycles");
                return;
            end
        end while (!cmd_done);
        @(posedge clk);
    endtask

    // resets
    // Pulses start a quarter cycle after an edge, so each covers exactly its number of edges.
    task automatic core_reset(input int cycles = 8);
        @(posedge clk);
        #(0.25 * period_ns);
        rst_n = 1'b0;
        #(cycles * period_ns);
        rst_n = 1'b1;
        model_core_reset();
    endtask

    task automatic ring_reset(input int cycles = 8);
        @(posedge ring_clk);
        #(0.25 * ring_period_ns);
        ring_rst_n = 1'b0;
        #(cycles * ring_period_ns);
        ring_rst_n = 1'b1;
    endtask

    task automatic both_resets_now();
        fork
            begin
                rst_n = 1'b0;
                #(8 * period_ns);
                rst_n = 1'b1;
            end
            begin
                ring_rst_n = 1'b0;
                #(8 * ring_period_ns);
                ring_rst_n = 1'b1;
            end
        join
        model_core_reset();
    endtask

    task automatic wait_out_of_reset();
        while (!(core_high > 4 && ring_high > 4))
            @(posedge clk);
    endtask

    task automatic power_on();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            begin
                // The core leaves reset after the ring side of the crossing has been cleared.
                repeat (60) @(posedge clk);
                #(0.25 * period_ns);
                rst_n = 1'b1;
            end
            begin
                repeat (10) @(posedge ring_clk);
                #(0.25 * ring_period_ns);
                ring_rst_n = 1'b1;
            end
        join
        wait_out_of_reset();
        model_core_reset();
    endtask

    // ring traffic
    task automatic send_frame(input logic [7:0] header, input logic [79:0] payload);
        ring_queue.push_back(header);
        for (int i = 0; i < 10; i++)
            ring_queue.push_back(payload[8 * i +: 8]);
    endtask

    task automatic send_foreign_frame();
        logic [7:0] header;
        logic [79:0] payload;
        header = 8'(random_range(1, 254));
        payload = {random32(), random32(), random32()};
        send_frame(header, payload);
    endtask

    // Sends one update for this unit and waits until it is active.
    task automatic configure(input logic [79:0] payload, input logic [7:0] header = 8'h00);
        send_frame(header, payload);
        wait_update();
        if (outstanding.size() == 0 && command_queue.size() == 0 && !cmd_valid)
            model_activate(payload);
        else
            fail("bench error: configure() called while commands are open");
    endtask

    // commands
    task automatic issue(input logic [63:0] word, input bit expect_error, input int limit = REFUSAL_LIMIT);
        command_t command;
        command.word = word;
        command.expect_error = expect_error;
        command.either = 1'b0;
        command.has_job = 1'b0;
        command.limit = limit;
        command.job = '{default: 0};
        command_queue.push_back(command);
    endtask

    task automatic issue_predicted(input logic [63:0] word, input int limit = REFUSAL_LIMIT);
        issue(word, predict_error(word), limit);
    endtask

    task automatic issue_load(input int slot, input bit expect_error, input bit either = 1'b0);
        command_t command;
        command.word = command_word(OP_LOAD, model_active[71:64], 0, 0);
        command.expect_error = expect_error;
        command.either = either;
        command.has_job = 1'b1;
        command.limit = REFUSAL_LIMIT;
        command.job = '{default: 0};
        command.job.serial = ++job_serial;
        command.job.load = 1'b1;
        command.job.maybe = either;
        command.job.slot = slot;
        command_queue.push_back(command);
    endtask

    // A load whose outcome the bench cannot predict; it moves data only if the unit asks.
    task automatic issue_load_id(input int slot, input logic [7:0] id);
        issue_load(slot, 1'b0, 1'b1);
        command_queue[command_queue.size() - 1].word = command_word(OP_LOAD, id, 0, 0);
    endtask

    task automatic load_tables(input int slot);
        bit expect_error = predict_error(command_word(OP_LOAD, model_active[71:64], 0, 0));
        issue_load(slot, expect_error);
        if (!expect_error)
            model_load();
    endtask

    // A pass with the id of the model's active configuration unless one is given.
    task automatic issue_pass(input bit row, input int first_tile, input int last_tile, input int slot,
                              input int id = -1, input bit measure = 1'b0, input int outcome = -1,
                              input int limit = REFUSAL_LIMIT, input bit whole = 1'b0);
        command_t command;
        logic [7:0] quoted = id < 0 ? model_active[71:64] : 8'(id);
        bit inverse = model_active[46];
        command.word = command_word(row ? OP_ROW : OP_COLUMN, quoted, first_tile, last_tile);
        command.expect_error = outcome < 0 ? predict_error(command.word) : outcome[0];
        command.either = 1'b0;
        command.has_job = 1'b1;
        command.limit = limit;
        command.job = '{default: 0};
        command.job.serial = ++job_serial;
        command.job.row = row;
        command.job.transform_major = row == inverse;
        command.job.measure = measure;
        command.job.whole = whole;
        command.job.slot = slot;
        command.job.first_tile = first_tile;
        command.job.last_tile = last_tile;
        command.job.galois = int'(model_active[63:47]);
        command_queue.push_back(command);
    endtask

    // cases
    typedef struct {
        string       name;
        logic [79:0] payload;
        int          passes;
        bit          row [0:3];
        int          first_tile [0:3];
        int          last_tile [0:3];
    } case_t;

    logic [111:0] file_image [0:WORDS - 1];
    logic [63:0]  setup_words [0:15];

    // A missing file only draws a warning from $readmemh, so a file that lists no
    // words fails the run. Words that a sparse image leaves out keep the unset marker.
    task automatic read_image(input string path, input bit expected, input int slot);
        int listed = 0;
        for (int word = 0; word < WORDS; word++)
            file_image[word] = UNSET_WORD;
        $readmemh(path, file_image);
        for (int word = 0; word < WORDS; word++) begin
            if (file_image[word] != UNSET_WORD)
                listed++;
            if (expected)
                expected_image[slot * WORDS + word] = file_image[word];
            else
                source_image[slot * WORDS + word] = file_image[word];
        end
        if (listed == 0) begin
            fail({"no words in ", path});
            $finish;
        end
    endtask

    task automatic read_tables(input string path, input int slot);
        for (int beat = 0; beat < TABLE_BEATS; beat++)
            file_image[beat] = UNSET_WORD;
        $readmemh(path, file_image, 0, TABLE_BEATS - 1);
        for (int beat = 0; beat < TABLE_BEATS; beat++)
            table_beats[slot * TABLE_BEATS + beat] = file_image[beat];
        if (file_image[TABLE_BEATS - 1] == UNSET_WORD) begin
            fail({"short table file ", path});
            $finish;
        end
    endtask

    // Reads a case's payload, its pass commands and its tables into a table slot.
    task automatic read_case(input string name, input int table_slot, output case_t result);
        string directory = {cases_dir, "/", name};
        logic [63:0] word;
        result.name = name;
        for (int i = 0; i < 16; i++)
            setup_words[i] = '1;
        $readmemh({directory, "/setup.hex"}, setup_words);
        result.payload = {setup_words[1][15:0], setup_words[0]};
        if (setup_words[2] < 1 || setup_words[2] > 4) begin
            fail($sformatf("%s/setup.hex gives %0d passes", directory, setup_words[2]));
            $finish;
        end
        result.passes = int'(setup_words[2]);
        for (int k = 0; k < result.passes; k++) begin
            word = setup_words[3 + k];
            if (word[3:0] != OP_COLUMN && word[3:0] != OP_ROW) begin
                fail($sformatf("%s/setup.hex: pass %0d command %h", directory, k, word));
                $finish;
            end
            result.row[k] = word[3:0] == OP_ROW;
            result.first_tile[k] = int'(word[16:12]);
            result.last_tile[k] = int'(word[21:17]);
        end
        read_tables({directory, "/tables.hex"}, table_slot);
    endtask

    task automatic read_pass(input case_t source, input int pass, input int slot);
        string directory = {cases_dir, "/", source.name};
        read_image($sformatf("%s/pass%0d_in.hex", directory, pass), 1'b0, slot);
        read_image($sformatf("%s/pass%0d_out.hex", directory, pass), 1'b1, slot);
        for (int word = 0; word < WORDS; word++)
            result_written[slot * WORDS + word] = 1'b0;
    endtask

    // Runs pass k of a case on image slot k mod SLOTS, with the active configuration.
    task automatic run_case_pass(input case_t source, input int pass, input bit measure = 1'b0);
        int slot = pass % SLOTS;
        read_pass(source, pass, slot);
        issue_pass(source.row[pass], source.first_tile[pass], source.last_tile[pass], slot, -1, measure, -1,
                   REFUSAL_LIMIT, 1'b1);
    endtask

    // scenarios

    task automatic require_distinct_moduli(input case_t first, input case_t second);
        if (first.payload[45:0] == second.payload[45:0]) begin
            fail({"bench error: cases ", first.name, " and ", second.name, " share a modulus"});
            $finish;
        end
    endtask

    // Two cases of different moduli, each with its first pass in its own slot
    task automatic read_two_moduli(input string first_name, input string second_name,
                                   output case_t first, output case_t second);
        read_case(first_name, 0, first);
        read_case(second_name, 1, second);
        require_distinct_moduli(first, second);
        read_pass(first, 0, 0);
        read_pass(second, 0, 1);
    endtask

    // Tile index counts through the tiles of the case's first pass.
    function automatic int case_tile(input case_t source, input int index);
        return source.first_tile[0] + index % (source.last_tile[0] - source.first_tile[0] + 1);
    endfunction

    task automatic one_tile(input case_t source, input int slot, input int index, input int id = -1,
                            input int outcome = -1, input int limit = REFUSAL_LIMIT);
        int tile = case_tile(source, index);
        issue_pass(source.row[0], tile, tile, slot, id, 1'b0, outcome, limit);
    endtask

    task automatic whole_pass(input case_t source, input int slot, input int id = -1,
                              input int outcome = -1, input int limit = REFUSAL_LIMIT);
        issue_pass(source.row[0], source.first_tile[0], source.last_tile[0], slot, id, 1'b0, outcome, limit, 1'b1);
    endtask

    task automatic test_column_forward();
        case_t top;
        case_t lower;
        power_on();

        set_step("column_forward_top");
        read_case("column_forward_top", 0, top);
        send_foreign_frame();
        configure(top.payload);
        load_tables(0);
        run_case_pass(top, 0);
        wait_commands();

        set_step("column_forward_small");
        read_case("column_forward_small", 1, lower);
        require_distinct_moduli(top, lower);
        if (lower.payload[71:64] == top.payload[71:64])
            fail("bench error: column cases share a config_id");
        configure(lower.payload, 8'hff);
        issue_pass(1'b0, lower.first_tile[0], lower.last_tile[0], 0);
        load_tables(1);
        run_case_pass(lower, 0);
        wait_commands();
    endtask

    task automatic test_row_automorphism();
        case_t row;
        power_on();
        set_step("row_forward_g5");
        read_case("row_forward_g5", 0, row);
        configure(row.payload);
        load_tables(0);
        run_case_pass(row, 0);
        wait_commands();

        set_step("row_forward_g5, last tile alone");
        issue_pass(1'b1, row.last_tile[0], row.last_tile[0], 0);
        wait_commands();
    endtask

    task automatic test_inverse();
        case_t row;
        case_t column;
        power_on();

        set_step("row_inverse_conjugate");
        read_case("row_inverse_conjugate", 0, row);
        configure(row.payload);
        load_tables(0);
        run_case_pass(row, 0);
        wait_commands();

        set_step("column_inverse");
        read_case("column_inverse", 1, column);
        configure(with_id(column.payload, column.payload[71:64] + 8'd1));
        if (!model_tables_valid)
            load_tables(1);
        run_case_pass(column, 0);
        wait_commands();
    endtask

    task automatic test_tables();
        case_t first;
        case_t second;
        logic [79:0] rotated;
        power_on();
        read_two_moduli("column_forward_small", "column_forward_top", first, second);

        set_step("pass before any load");
        configure(with_id(with_mode(first.payload, 1'b1, 3), 8'h41));
        one_tile(first, 0, 0);
        wait_commands();

        set_step("load under another mode");
        load_tables(0);
        wait_commands();

        set_step("mode-only change of g");
        configure(with_id(with_mode(first.payload, 1'b0, 5), 8'h42));
        one_tile(first, 0, 0);
        wait_commands();

        set_step("mode-only change of direction");
        configure(with_id(first.payload, 8'h43));
        one_tile(first, 0, 0);
        wait_commands();

        set_step("invalid mode with the same modulus");
        configure(with_id(with_mode(first.payload, 1'b0, 6), 8'h48));
        one_tile(first, 0, 0, -1, 1);
        wait_commands();
        configure(with_id(first.payload, 8'h49));
        one_tile(first, 0, 0);
        wait_commands();

        set_step("modulus change");
        configure(with_id(second.payload, 8'h44));
        one_tile(second, 1, 0);
        issue(command_word(OP_LOAD, 8'h43, 0, 0), 1'b1);
        wait_commands();
        load_tables(1);
        one_tile(second, 1, 0);
        wait_commands();

        set_step("recipe change");
        rotated = second.payload;
        rotated[45:28] = rotate_recipe(rotated[45:28]);
        configure(with_id(rotated, 8'h45));
        one_tile(second, 1, 1);
        wait_commands();
        load_tables(1);
        one_tile(second, 1, 1);
        wait_commands();

        set_step("recipe back");
        configure(with_id(second.payload, 8'h46));
        one_tile(second, 1, 0);
        wait_commands();
        load_tables(1);
        one_tile(second, 1, 0);
        wait_commands();

        set_step("first modulus back");
        configure(with_id(first.payload, 8'h47));
        one_tile(first, 0, 0);
        wait_commands();
        load_tables(0);
        one_tile(first, 0, 0);
        wait_commands();
    endtask

    bit background_ring = 1'b0;

    task automatic ring_background();
        while (background_ring) begin
            if (ring_queue.size() == 0)
                send_foreign_frame();
            wait_ring(random_range(1, 30));
        end
    endtask

    task automatic test_stalls();
        case_t row;
        case_t column;
        power_on();
        ingress_gap_per_mille = 300;
        ingress_long_gap_per_mille = 1;
        egress_low_per_mille = 300;
        egress_long_low_per_mille = 1;
        ring_gap_per_mille = 200;
        ring_stall_per_mille = 150;

        set_step("configure under ring stalls");
        read_case(seed % 2 == 1 ? "row_forward_g5" : "row_inverse_conjugate", 0, row);
        read_case(seed % 2 == 1 ? "column_forward_top" : "column_inverse", 1, column);
        send_foreign_frame();
        send_foreign_frame();
        configure(with_id(row.payload, 8'(8'h50 + seed)));

        set_step("load and passes with gaps on both ports");
        background_ring = 1'b1;
        fork
            ring_background();
        join_none
        load_tables(0);
        run_case_pass(row, 0);
        wait_commands();
        if (column.payload[46] != model_active[46])
            fail("bench error: stall cases differ in direction");
        configure(with_id(column.payload, 8'(8'h70 + seed)));
        read_pass(column, 0, 1);
        whole_pass(column, 1);
        wait_commands();
        background_ring = 1'b0;
        wait_ring_idle();
        wait_ring(30);
    endtask

    task automatic refuse_then_load(input logic [63:0] word, input int slot);
        issue(word, 1'b1);
        load_tables(slot);
        wait_commands();
    endtask

    task automatic bad_configuration(input logic [79:0] payload, input string reason);
        set_step({"invalid configuration: ", reason});
        configure(payload);
        if (model_active_valid)
            fail({"bench error: configuration counted legal: ", reason});
        issue(command_word(OP_LOAD, payload[71:64], 0, 0), 1'b1);
        issue(command_word(OP_COLUMN, payload[71:64], 0, 0), 1'b1);
        wait_commands();
    endtask

    task automatic test_refusals();
        case_t first;
        case_t second;
        logic [79:0] base;
        logic [79:0] bad;
        logic [7:0] id;
        logic [3:0] bad_opcodes [6] = '{4'd0, 4'd4, 4'd5, 4'd7, 4'd8, 4'd15};
        power_on();
        read_case("column_forward_small", 0, first);
        read_case("column_forward_top", 1, second);
        require_distinct_moduli(first, second);
        read_pass(first, 0, 0);
        base = with_id(first.payload, 8'h61);

        set_step("rule 4, no configuration since reset");
        issue(command_word(OP_LOAD, 8'h00, 0, 0), 1'b1);
        issue(command_word(OP_COLUMN, 8'h61, 0, 0), 1'b1);
        issue(command_word(OP_ROW, 8'h61, 2, 5), 1'b1);
        wait_commands();
        configure(base);
        load_tables(0);
        wait_commands();
        id = base[71:64];

        set_step("rule 1, opcode");
        foreach (bad_opcodes[i])
            refuse_then_load(command_word(bad_opcodes[i], id, 0, 0), 0);

        set_step("rule 2, reserved bits and load tiles");
        refuse_then_load(command_word(OP_LOAD, id, 0, 0) | 64'h1 << 22, 0);
        refuse_then_load(command_word(OP_LOAD, id, 0, 0) | 64'h1 << 41, 0);
        refuse_then_load(command_word(OP_COLUMN, id, 0, 0) | 64'h1 << 63, 0);
        refuse_then_load(command_word(OP_ROW, id, 1, 1) | 64'h1 << 30, 0);
        refuse_then_load(command_word(OP_LOAD, id, 1, 0), 0);
        refuse_then_load(command_word(OP_LOAD, id, 0, 16), 0);

        set_step("rule 3, first tile above last");
        refuse_then_load(command_word(OP_COLUMN, id, 5, 4), 0);
        refuse_then_load(command_word(OP_ROW, id, 31, 0), 0);

        set_step("rule 5, identifier");
        refuse_then_load(command_word(OP_LOAD, id + 8'd1, 0, 0), 0);
        refuse_then_load(command_word(OP_COLUMN, id ^ 8'h80, 0, 0), 0);

        // invalid configurations, each one only in one respect
        bad = base;
        bad[27:0] = base[27:0] + 28'd2;
        bad_configuration(with_id(bad, 8'h62), "q mod 2^17 is not 1");
        configure(base);
        load_tables(0);
        wait_commands();

        bad = make_payload(28'd1 + (28'd2047 << 17), {6'h2c, 6'h3b, 6'h30}, 1'b0, 1, 8'h63);
        bad_configuration(bad, "digit shift of 12");
        configure(base);
        load_tables(0);
        wait_commands();

        bad = base;
        bad[27:17] = base[27:17] + 11'd1;
        bad_configuration(with_id(bad, 8'h64), "recipe value differs from q >> 17");
        configure(base);
        load_tables(0);
        wait_commands();

        bad = make_payload(28'd1, 18'd0, 1'b0, 1, 8'h65);
        bad_configuration(bad, "c of zero");
        configure(base);
        load_tables(0);
        wait_commands();

        bad = with_mode(base, 1'b0, 4);
        bad_configuration(with_id(bad, 8'h66), "even g");
        configure(base);
        load_tables(0);
        wait_commands();

        bad = base;
        bad[79:72] = 8'h80;
        bad_configuration(with_id(bad, 8'h67), "reserved payload bit");

        set_step("legal configurations of odd form");
        // q = 1 + 2047 * 2^17 is not prime, and the third digit is disabled with a large shift.
        configure(make_payload(28'd1 + (28'd2047 << 17), {6'h1f, 6'h30, 6'h2b}, 1'b1, 131071, 8'h68));
        if (!model_active_valid)
            fail("bench error: legal configuration counted invalid");
        load_tables(0);
        wait_commands();

        set_step("rule 6, tables of another modulus");
        configure(with_id(second.payload, 8'h69));
        issue_predicted(command_word(OP_COLUMN, 8'h69, 0, 0));
        load_tables(1);
        wait_commands();
        configure(with_id(first.payload, 8'h6a));
        one_tile(first, 0, 0);
        wait_commands();
        load_tables(0);
        one_tile(first, 0, 0);
        wait_commands();

        set_step("queue of mixed commands");
        most_outstanding = 0;
        one_tile(first, 0, 0);
        load_tables(0);
        issue(command_word(4'd9, 8'h6a, 0, 0), 1'b1);
        issue(command_word(OP_ROW, 8'h6a, 3, 2), 1'b1);
        one_tile(first, 0, 0);
        issue(command_word(OP_LOAD, 8'h6b, 0, 0), 1'b1);
        wait_commands();
        if (most_outstanding != 3)
            fail($sformatf("at most %0d commands were open at once, expected 3 (one running, two waiting)", most_outstanding));
    endtask

    task automatic wait_ingress_beats(input int beats);
        longint start = cycle;
        while (!(ingress_jobs.size() > 0 && ingress_tile_index * TILE_BEATS + ingress_beats_of_job >= beats)) begin
            @(posedge clk);
            if (cycle - start > 200000) begin
                fail($sformatf("ingress did not reach beat %0d", beats));
                return;
            end
        end
    endtask

    task automatic wait_egress_beats(input int beats);
        longint start = cycle;
        while (!(egress_jobs.size() > 0 && egress_serial == egress_jobs[0].serial &&
                 egress_tile_index * TILE_BEATS + egress_beat >= beats)) begin
            @(posedge clk);
            if (cycle - start > 200000) begin
                fail($sformatf("egress did not reach beat %0d", beats));
                return;
            end
        end
    endtask

    task automatic wait_core_low(input int edges);
        while (core_low < edges)
            @(posedge clk);
    endtask

    task automatic test_core_reset();
        case_t source;
        logic [79:0] base;
        int done_before;
        power_on();
        read_case("column_forward_top", 0, source);
        read_pass(source, 0, 0);
        base = source.payload;
        configure(with_id(base, 8'h81));
        load_tables(0);
        wait_commands();

        set_step("core reset during ingress");
        whole_pass(source, 0);
        wait_ingress_beats(200);
        send_foreign_frame();
        send_foreign_frame();
        fork
            core_reset(8);
            begin
                // The command and the ingress beat wait through the reset for the first ready edge.
                wait_core_low(4);
                @(negedge clk);
                issue(command_word(OP_COLUMN, 8'h81, 0, 0), 1'b1);
                ingress_early = 1'b1;
                ingress_early_slot = 0;
            end
        join
        wait_commands();
        wait_core(50);
        configure(with_id(base, 8'h82));
        one_tile(source, 0, 0);
        load_tables(0);
        wait_accepted();
        ingress_early = 1'b0;
        wait_commands();

        set_step("core reset during a transform");
        whole_pass(source, 0);
        wait_ingress_beats(TILE_BEATS);
        wait_core(1500);
        core_reset(8);
        wait_core(20);
        configure(with_id(base, 8'h83));
        load_tables(0);
        wait_commands();

        set_step("core reset during egress");
        whole_pass(source, 0);
        wait_egress_beats(100);
        send_foreign_frame();
        // A beat waits in the egress slice when the reset arrives.
        egress_low_left = 30;
        core_reset(8);
        wait_core(2000);

        set_step("core reset with commands waiting and an update pending");
        configure(with_id(base, 8'h85));
        load_tables(0);
        wait_commands();
        whole_pass(source, 0);
        issue(command_word(OP_LOAD, 8'h85, 0, 0), 1'b0);
        issue(command_word(4'd9, 8'h85, 0, 0), 1'b1);
        wait_accepted();
        if (outstanding.size() != 3)
            fail($sformatf("%0d commands open, expected one running and two waiting", outstanding.size()));
        wait_ingress_beats(300);
        send_frame(8'h00, with_id(base, 8'h86));
        wait_update();
        core_reset(8);
        wait_core(100);
        issue(command_word(OP_LOAD, 8'h86, 0, 0), 1'b1);
        issue(command_word(OP_LOAD, 8'h85, 0, 0), 1'b1);
        wait_commands();

        // The reset lands on each cycle of the check and done of a refusal.
        for (int offset = 0; offset < 6; offset++) begin
            set_step($sformatf("core reset in a burst of refusals, offset %0d", offset));
            done_before = commands_done;
            repeat (6)
                issue(command_word(4'd9, 8'h00, 0, 0), 1'b1);
            while (commands_done < done_before + 2)
                @(posedge clk);
            wait_core(offset);
            core_reset(8);
            wait_commands();
        end

        set_step("frame waiting to cross");
        send_frame(8'h00, with_id(base, 8'h84));
        while (!(ring_position == 10 && ring_in_valid)) begin
            @(negedge ring_clk);
            #(0.1 * period_ns);
        end
        // The last byte is taken at the next ring edge, inside this core reset.
        #(ring_period_ns / 2.0 - 0.1 * period_ns - 2.6 * period_ns);
        rst_n = 1'b0;
        #(8 * period_ns);
        rst_n = 1'b1;
        model_core_reset();
        wait_update();
        model_activate(with_id(base, 8'h84));
        one_tile(source, 0, 1);
        load_tables(0);
        whole_pass(source, 0);
        wait_commands();
    endtask

    task automatic wait_ring_low(input int edges);
        while (ring_low < edges)
            @(posedge ring_clk);
    endtask

    task automatic wait_ring_position(input int position);
        longint start = cycle;
        while (ring_position != position) begin
            @(posedge ring_clk);
            if (cycle - start > 20000) begin
                fail($sformatf("ring frame did not reach byte %0d", position));
                return;
            end
        end
    endtask

    task automatic wait_update_taken(input int updates);
        longint start = cycle;
        while (ring_updates < updates) begin
            @(posedge ring_clk);
            if (cycle - start > 20000) begin
                fail("update frame not taken by the ring");
                return;
            end
        end
    endtask

    task automatic test_ring_reset();
        case_t source;
        logic [79:0] base;
        int updates;
        int holds;
        power_on();
        read_case("column_forward_top", 0, source);
        read_pass(source, 0, 0);
        base = source.payload;
        configure(with_id(base, 8'h91));
        load_tables(0);
        wait_commands();

        set_step("ring reset in mid-frame");
        whole_pass(source, 0);
        wait_ingress_beats(100);
        send_frame(8'h00, with_id(base, 8'h92));
        wait_ring_position(5);
        fork
            ring_reset(8);
            begin
                // A new header waits through the reset for the first ready edge.
                wait_ring_low(4);
                @(negedge ring_clk);
                #(0.1 * period_ns);
                ring_queue.delete();
                ring_in_data = 8'h01;
                ring_in_valid = 1'b1;
                ring_driver_next = 1;
                for (int i = 0; i < 10; i++)
                    ring_queue.push_back(8'(random32()));
            end
        join
        send_frame(8'h00, with_id(base, 8'h93));
        wait_ring_idle();
        issue(command_word(OP_LOAD, 8'h92, 0, 0), 1'b1, UPDATE_LIMIT);
        one_tile(source, 0, 1, 8'h93, 0);
        wait_commands();
        model_activate(with_id(base, 8'h93));

        set_step("ring reset in mid-crossing");
        whole_pass(source, 0);
        wait_ingress_beats(100);
        for (int offset = 0; offset < 3; offset++) begin
            updates = ring_updates;
            send_frame(8'h00, with_mode(with_id(base, 8'(8'h94 + offset)), 1'b0, 3 + 2 * offset));
            wait_update_taken(updates + 1);
            #((offset + 0.5) * ring_period_ns);
            ring_reset(8);
            wait_ring(6);
        end
        one_tile(source, 0, 0, 8'h95, 1, UPDATE_LIMIT);
        one_tile(source, 0, 0, 8'h96, 0);
        wait_commands();
        model_activate(with_mode(with_id(base, 8'h96), 1'b0, 7));

        set_step("two updates during a tile");
        whole_pass(source, 0);
        wait_ingress_beats(100);
        holds = ring_holds;
        send_frame(8'h00, with_mode(with_id(base, 8'h97), 1'b0, 9));
        send_frame(8'h00, with_mode(with_id(base, 8'h98), 1'b0, 11));
        wait_ring_idle();
        if (ring_holds == holds)
            fail("the second update was not held on the ring");
        one_tile(source, 0, 1, 8'h97, 1, UPDATE_LIMIT);
        one_tile(source, 0, 1, 8'h98, 0);
        wait_commands();
        model_activate(with_mode(with_id(base, 8'h98), 1'b0, 11));

        set_step("ring reset after an odd number of updates");
        both_resets_now();
        wait_out_of_reset();
        configure(with_id(base, 8'h99));
        core_reset(8);
        wait_core(20);
        ring_reset(8);
        wait_ring(8);
        wait_core(60);
        issue(command_word(OP_LOAD, 8'h99, 0, 0), 1'b1);
        wait_commands();

        set_step("ring reset after an even number of updates");
        configure(with_id(base, 8'h9a));
        core_reset(8);
        wait_core(20);
        ring_reset(8);
        wait_ring(8);
        wait_core(60);
        issue(command_word(OP_LOAD, 8'h9a, 0, 0), 1'b1);
        wait_commands();

        set_step("after the ring resets");
        configure(with_id(base, 8'h9b));
        load_tables(0);
        one_tile(source, 0, 0);
        wait_commands();
    endtask

    task automatic test_resets();
        case_t source;
        logic [79:0] base;
        logic [7:0] swept;
        int updates;
        int taken = 0;
        real offset;
        string outcomes = "";
        power_on();
        read_case("column_forward_top", 0, source);
        read_pass(source, 0, 0);
        base = source.payload;
        configure(with_id(base, 8'h01));
        load_tables(0);
        wait_commands();

        // The offset walks over six ring cycles from the last byte, one core cycle at a time.
        for (int step_index = 0; step_index < 60; step_index++) begin
            set_step($sformatf("both resets %0d ns after the last byte", step_index));
            swept = 8'(8'h10 + step_index);
            updates = ring_updates;
            send_frame(8'h00, with_id(base, swept));
            wait_update_taken(updates + 1);
            offset = (step_index + 0.3) * period_ns - ($realtime - ring_update_time);
            if (offset > 0)
                #(offset);
            both_resets_now();
            wait_out_of_reset();

            issue_load_id(0, swept);
            wait_commands();
            if (last_either_refused) begin
                outcomes = {outcomes, "-"};
            end else begin
                outcomes = {outcomes, "T"};
                taken++;
            end
            configure(with_id(base, 8'(8'h80 + step_index)));
            issue(command_word(OP_COLUMN, swept, 0, 0), 1'b1);
            load_tables(0);
            if (step_index % 15 == 14)
                one_tile(source, 0, step_index);
            wait_commands();
        end
        $display("reset sweep: update taken at offsets %s (%0d of 60)", outcomes, taken);

        set_step("ring reset while an update waits for the core");
        updates = ring_updates;
        @(posedge clk);
        #(0.25 * period_ns);
        rst_n = 1'b0;
        model_core_reset();
        send_frame(8'h00, with_id(base, 8'h7e));
        wait_update_taken(updates + 1);
        wait_ring(3);
        ring_reset(8);
        wait_ring(6);
        @(posedge clk);
        #(0.25 * period_ns);
        rst_n = 1'b1;
        wait_out_of_reset();
        wait_core(60);
        issue(command_word(OP_LOAD, 8'h7e, 0, 0), 1'b1);
        wait_commands();
        configure(with_id(base, 8'h7f));
        load_tables(0);
        wait_commands();

        for (int trial = 0; trial < 4; trial++) begin
            set_step($sformatf("both resets from an arbitrary state, trial %0d", trial));
            ingress_gap_per_mille = 300;
            egress_low_per_mille = 300;
            ring_stall_per_mille = 150;
            whole_pass(source, 0);
            background_ring = 1'b1;
            fork
                ring_background();
            join_none
            wait_core(random_range(100, 9000));
            #(random_range(1, 9) * 0.1 * period_ns);
            both_resets_now();
            background_ring = 1'b0;
            wait_out_of_reset();
            ingress_gap_per_mille = 0;
            egress_low_per_mille = 0;
            ring_stall_per_mille = 0;
            wait_ring_idle();
            wait_ring(20);
            configure(with_id(base, 8'(8'hd0 + trial)));
            load_tables(0);
            one_tile(source, 0, trial);
            wait_commands();
        end
    endtask

    task automatic test_workload();
        case_t work;
        power_on();
        set_step("workload");
        read_case("workload", 0, work);
        configure(work.payload);
        load_tables(0);
        wait_commands();
        for (int pass = 0; pass < work.passes; pass++)
            run_case_pass(work, pass, 1'b1);
        wait_commands();
        if (tile_intervals == 0)
            fail("no tile interval measured");
        $display("FIGURE tile_cycles %0d", tile_cycles_max);
        $display("FIGURE lanes 4");
    endtask

    task automatic test_ordering();
        case_t first;
        case_t second;
        logic [79:0] mode;
        power_on();
        read_two_moduli("column_forward_small", "column_forward_top", first, second);
        configure(with_id(first.payload, 8'hc1));
        load_tables(0);
        wait_commands();

        set_step("commands behind a running pass");
        most_outstanding = 0;
        one_tile(first, 0, 0);
        load_tables(0);
        issue(command_word(4'd9, 8'hc1, 0, 0), 1'b1);
        one_tile(first, 0, 0);
        load_tables(0);
        wait_commands();
        if (most_outstanding != 3)
            fail($sformatf("at most %0d commands were open at once, expected 3", most_outstanding));

        // A held-back command lands on each of the first cycles after the head
        // of the queue starts, with none, one or two commands waiting.
        for (int gap = 0; gap < 4; gap++) begin
            set_step($sformatf("held-back command after an acceptance, gap %0d", gap));
            issue(command_word(4'd9, 8'hc1, 0, 0), 1'b1);
            wait_accepted();
            wait_core(gap);
            issue(command_word(OP_LOAD, 8'hc1, 1, 0), 1'b1);
            load_tables(0);
            wait_commands();

            for (int waiting = 1; waiting <= 2; waiting++) begin
                set_step($sformatf("held-back command after a load, gap %0d, %0d waiting", gap, waiting));
                load_tables(0);
                repeat (waiting)
                    issue(command_word(OP_ROW, 8'hc1, 3, 2), 1'b1);
                wait_done_pulse();
                wait_core(gap);
                issue(command_word(OP_LOAD, 8'hc1, 1, 0), 1'b1);
                load_tables(0);
                wait_commands();
            end
        end

        set_step("update during a command");
        mode = with_mode(with_id(first.payload, 8'hc2), 1'b0, 5);
        one_tile(first, 0, 0);
        issue(command_word(OP_LOAD, 8'hc1, 0, 0), 1'b1, UPDATE_LIMIT);
        wait_ingress_beats(50);
        send_frame(8'h00, mode);
        wait_ring_idle();
        one_tile(first, 0, 0, 8'hc2, 0);
        issue(command_word(OP_COLUMN, 8'hc1, 7, 7), 1'b1);
        wait_commands();
        model_activate(mode);

        set_step("new modulus during a command");
        one_tile(first, 0, 0);
        wait_ingress_beats(50);
        send_frame(8'h00, with_id(second.payload, 8'hc3));
        wait_ring_idle();
        issue(command_word(OP_COLUMN, 8'hc3, 0, 0), 1'b1, UPDATE_LIMIT);
        wait_commands();
        model_activate(with_id(second.payload, 8'hc3));
        load_tables(1);
        one_tile(second, 1, 0);
        wait_commands();

        set_step("two updates during one command");
        whole_pass(second, 1);
        wait_ingress_beats(50);
        send_frame(8'h00, with_mode(with_id(second.payload, 8'hc4), 1'b1, 3));
        send_frame(8'h00, with_id(second.payload, 8'hc5));
        wait_ring_idle();
        issue(command_word(OP_LOAD, 8'hc4, 0, 0), 1'b1, UPDATE_LIMIT);
        one_tile(second, 1, 1, 8'hc5, 0);
        wait_commands();
    endtask

    task automatic test_update_mid_pass();
        case_t first;
        case_t second;
        logic [7:0] old_id;
        logic [7:0] new_id;
        int updates;
        int done_before;
        power_on();
        read_two_moduli("column_forward_top", "column_forward_small", first, second);
        old_id = first.payload[71:64];
        new_id = second.payload[71:64];
        if (old_id == new_id)
            fail("bench error: update cases share a config_id");

        set_step("first configuration and its tables");
        configure(first.payload);
        load_tables(0);
        wait_commands();

        set_step("new modulus arrives during a pass");
        whole_pass(first, 0);
        // Accepted now and refused at its start, after the update is active.
        issue(command_word(OP_COLUMN, old_id, first.first_tile[0], first.last_tile[0]), 1'b1, UPDATE_LIMIT);
        wait_ingress_beats(32);
        done_before = commands_done;
        updates = ring_updates;
        send_frame(8'h00, second.payload);
        wait_update_taken(updates + 1);
        wait_ring(6);

        // The pass must still have ingress to take here, so its last tile is
        // transformed after the update has crossed into the pending register.
        if (commands_done != done_before || ingress_jobs.size() == 0)
            fail("bench error: the pass was too far on when the update crossed");
        issue_pass(second.row[0], second.first_tile[0], second.last_tile[0], 1, new_id, 1'b0, 1);
        wait_commands();

        // The cycle at which pending becomes active is not specified, only that it
        // falls between commands, so we check command outcomes and not that cycle.
        set_step("new configuration between commands");
        model_activate(second.payload);
        if (!model_active_valid || model_tables_valid)
            fail("bench error: update case should be legal and need its own tables");
        issue(command_word(OP_LOAD, old_id, 0, 0), 1'b1);
        load_tables(1);
        issue(command_word(OP_COLUMN, old_id, second.first_tile[0], second.last_tile[0]), 1'b1);
        whole_pass(second, 1);
        wait_commands();
    endtask

    // Copies the words that one pass wrote into the source of the next.
    task automatic chain_image(input int from_slot, input int to_slot);
        for (int word = 0; word < WORDS; word++)
            source_image[to_slot * WORDS + word] = result_written[from_slot * WORDS + word]
                                                   ? result_image[from_slot * WORDS + word] : UNSET_WORD;
    endtask

    task automatic check_chained_source(input case_t source, input int pass, input int slot);
        int differ = 0;
        read_image($sformatf("%s/%s/pass%0d_in.hex", cases_dir, source.name, pass), 1'b1, SLOTS - 1);
        for (int word = 0; word < WORDS; word++)
            if (expected_image[(SLOTS - 1) * WORDS + word] != UNSET_WORD &&
                expected_image[(SLOTS - 1) * WORDS + word] != source_image[slot * WORDS + word])
                differ++;
        if (differ > 0)
            fail($sformatf("%s pass %0d: %0d chained source words differ from pass%0d_in.hex", source.name, pass, differ, pass));
    endtask

    task automatic full_pass(input case_t source, input int pass, input int slot, input bit chained);
        string directory = {cases_dir, "/", source.name};
        set_step($sformatf("%s pass %0d", source.name, pass));
        if (chained)
            check_chained_source(source, pass, slot);
        else
            read_image($sformatf("%s/pass%0d_in.hex", directory, pass), 1'b0, slot);
        read_image($sformatf("%s/pass%0d_out.hex", directory, pass), 1'b1, slot);
        for (int word = 0; word < WORDS; word++)
            result_written[slot * WORDS + word] = 1'b0;
        issue_pass(source.row[pass], source.first_tile[pass], source.last_tile[pass], slot, -1, 1'b1, -1,
                   REFUSAL_LIMIT, 1'b1);
        wait_commands(4000000);
    endtask

    task automatic test_full();
        case_t forward;
        case_t inverse;
        int differ = 0;
        power_on();
        read_case("full_forward_inverse/forward", 0, forward);
        read_case("full_forward_inverse/inverse", 1, inverse);

        configure(forward.payload);
        load_tables(0);
        wait_commands();
        full_pass(forward, 0, 0, 1'b0);
        chain_image(0, 1);
        full_pass(forward, 1, 1, 1'b1);

        configure(inverse.payload);
        if (!model_tables_valid)
            load_tables(1);
        chain_image(1, 2);
        full_pass(inverse, 0, 2, 1'b1);
        chain_image(2, 0);
        full_pass(inverse, 1, 0, 1'b1);

        // The inverse must restore the polynomial that the forward pass read.
        read_image($sformatf("%s/%s/pass0_in.hex", cases_dir, forward.name), 1'b1, SLOTS - 1);
        for (int word = 0; word < WORDS; word++)
            if (!result_written[word] || result_image[word] != expected_image[(SLOTS - 1) * WORDS + word])
                differ++;
        if (differ > 0)
            fail($sformatf("%0d words of the polynomial not restored", differ));
        $display("full transform: longest tile %0d cycles over %0d intervals", tile_cycles_max, tile_intervals);
    endtask

    // end of run
    task automatic finish_run();
        if (command_queue.size() > 0 || cmd_valid)
            fail($sformatf("%0d commands never accepted", command_queue.size() + cmd_valid));
        if (outstanding.size() > 0)
            fail($sformatf("%0d accepted commands never ended", outstanding.size()));
        if (ingress_jobs.size() > 0 || egress_jobs.size() > 0)
            fail("transfers left over at the end");
        if (ring_queue.size() > 0 || ring_in_valid)
            fail("ring bytes never taken");
        $display("summary: %0d commands (%0d refused), %0d passes checked, %0d ingress and %0d egress beats, %0d ring bytes in, %0d out, %0d core cycles",
                 commands_done, commands_refused, passes_checked, ingress_beats_total, egress_beats_total,
                 ring_bytes_in, ring_bytes_out, cycle);
        $display("longest refusal %0d cycles, longest update hold %0d ring cycles", refusal_cycles_max, ring_hold_edges_max);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", failures);
        $finish;
    endtask

    initial begin
        #0;
        random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
        if (random_state == 0)
            random_state = 1;
        case (test_name)
            "column_forward":   test_column_forward();
            "row_automorphism": test_row_automorphism();
            "inverse":          test_inverse();
            "tables":           test_tables();
            "stalls":           test_stalls();
            "refusals":         test_refusals();
            "core_reset":       test_core_reset();
            "ring_reset":       test_ring_reset();
            "resets":           test_resets();
            "workload":         test_workload();
            "ordering": begin
                test_ordering();
                test_update_mid_pass();
            end
            "full":             test_full();
            default:            fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
