// Tile sequencer. Ingress, transform and egress each take the tiles of a
// pass in order. A tile is taken into the bank that the transform does not
// use, once the tile two before it has left that bank. The transform takes
// the next tile as soon as it is in, and the egress of a tile starts as soon
// as its transform has ended, whatever the ingress of the next tile does. A
// transform is a lead of eight cycles for the row constants, 4096 cycles of
// pair schedule and a drain for the last writes.
module oxt_seq (
    input  wire        clk,
    input  wire        reset,
    input  wire        exec_start,
    input  wire [1:0]  exec_opcode,
    input  wire [4:0]  exec_first_tile,
    input  wire [4:0]  exec_last_tile,
    output reg         exec_done,
    output reg         load_done,
    output wire        row_pass,
    output reg         load_running,
    output reg         ingress_start,
    output reg  [4:0]  ingress_tile,
    input  wire        ingress_done,
    output reg         egress_start,
    output reg  [4:0]  egress_tile,
    input  wire        egress_done,
    output reg         transform_bank,
    output reg         egress_bank,
    output reg  [4:0]  transform_tile,
    output wire        transform_busy,
    output wire        constant_valid,
    output wire        schedule_valid,
    output wire [11:0] schedule_count
);

    localparam PHASE_IDLE = 2'd0;
    localparam PHASE_LEAD = 2'd1;
    localparam PHASE_RUN = 2'd2;
    localparam PHASE_DRAIN = 2'd3;

    // The drain ends with the last write of the tile, which lane 3 presents
    // 19 cycles after the counter's last value.
    localparam LEAD_LAST = 12'd7;
    localparam RUN_LAST = 12'd4095;
    localparam DRAIN_LAST = 12'd18;

    assign row_pass = exec_opcode == 2'd3;

    // tile state
    reg pass_running;
    reg ingress_valid;
    reg ingress_running;
    reg tile_ready;
    reg result_ready;
    reg egress_running;
    reg [1:0] transform_phase;
    reg [11:0] transform_count;

    wire phase_last = ((transform_phase == PHASE_LEAD) & (transform_count == LEAD_LAST))
                    | ((transform_phase == PHASE_RUN) & (transform_count == RUN_LAST))
                    | ((transform_phase == PHASE_DRAIN) & (transform_count == DRAIN_LAST));

    assign transform_busy = transform_phase != PHASE_IDLE;

    wire pass_ingress_done = ingress_done & ~load_running;
    wire transform_start = pass_running & ~transform_busy & tile_ready;
    wire transform_end = (transform_phase == PHASE_DRAIN) & phase_last;
    wire egress_next = result_ready & ~egress_running;

    // The two banks hold at most two tiles between the start of a tile's
    // ingress and the end of its egress.
    wire banks_full = (transform_busy & (result_ready | egress_running)) | (result_ready & egress_running);
    wire ingress_next = pass_running & ingress_valid & ~ingress_running & ~tile_ready & ~banks_full;

    wire pass_end = pass_running & ~ingress_valid & ~tile_ready & ~transform_busy & ~result_ready & ~egress_running;

    // command state
    always @(posedge clk) begin
        if (reset) begin
            pass_running <= 1'b0;
            load_running <= 1'b0;
            exec_done <= 1'b0;
            load_done <= 1'b0;
        end else begin
            if (exec_start & exec_opcode[1])
                pass_running <= 1'b1;
            else if (pass_end)
                pass_running <= 1'b0;

            if (exec_start & ~exec_opcode[1])
                load_running <= 1'b1;
            else if (ingress_done)
                load_running <= 1'b0;

            exec_done <= pass_end | (load_running & ingress_done);
            load_done <= load_running & ingress_done;
        end
    end

    // ingress
    always @(posedge clk) begin
        if (reset) begin
            ingress_valid <= 1'b0;
            ingress_running <= 1'b0;
            ingress_start <= 1'b0;
            tile_ready <= 1'b0;
        end else begin
            if (exec_start)
                ingress_valid <= exec_opcode[1];
            else if (pass_ingress_done)
                ingress_valid <= ingress_tile != exec_last_tile;

            if (exec_start & exec_opcode[1])
                ingress_running <= 1'b1;
            else if (ingress_next)
                ingress_running <= 1'b1;
            else if (pass_ingress_done)
                ingress_running <= 1'b0;

            ingress_start <= exec_start | ingress_next;

            if (pass_ingress_done)
                tile_ready <= 1'b1;
            else if (transform_start)
                tile_ready <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (exec_start)
            ingress_tile <= exec_first_tile;
        else if (pass_ingress_done)
            ingress_tile <= ingress_tile + 5'd1;
    end

    // transform bank, swapped at the start of every transform
    always @(posedge clk) begin
        if (reset)
            transform_bank <= 1'b0;
        else if (transform_start)
            transform_bank <= ~transform_bank;
    end

    always @(posedge clk) begin
        if (transform_start)
            transform_tile <= ingress_tile - 5'd1;
    end

    // egress, from the bank of the oldest transformed tile
    always @(posedge clk) begin
        if (reset) begin
            result_ready <= 1'b0;
            egress_running <= 1'b0;
            egress_start <= 1'b0;
            egress_bank <= 1'b1;
        end else begin
            if (transform_end)
                result_ready <= 1'b1;
            else if (egress_next)
                result_ready <= 1'b0;

            if (egress_next)
                egress_running <= 1'b1;
            else if (egress_done)
                egress_running <= 1'b0;

            egress_start <= egress_next;

            if (egress_done)
                egress_bank <= ~egress_bank;
        end
    end

    always @(posedge clk) begin
        if (transform_end)
            egress_tile <= transform_tile;
    end

    // transform schedule
    always @(posedge clk) begin
        if (reset)
            transform_phase <= PHASE_IDLE;
        else if (transform_start)
            transform_phase <= PHASE_LEAD;
        else if (phase_last)
            transform_phase <= transform_phase + 2'd1;
    end

    always @(posedge clk) begin
        if (reset)
            transform_count <= 12'd0;
        else if (transform_start | phase_last)
            transform_count <= 12'd0;
        else if (transform_busy)
            transform_count <= transform_count + 12'd1;
    end

    assign constant_valid = transform_phase == PHASE_LEAD;
    assign schedule_valid = transform_phase == PHASE_RUN;
    assign schedule_count = transform_count;

endmodule
