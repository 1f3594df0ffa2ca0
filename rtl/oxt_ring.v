// Configuration ring slice and the ring side of the crossing into the core.
// Every byte passes through a two-entry slice (the output register and a skid
// register), and a header is rewritten on the way in. The payload of a frame
// for this unit goes into the frame register. A complete frame moves into the
// payload register, and request rises, once the four-phase handshake of the
// previous update has ended, so the payload stays stable while the core
// copies it. We hold the first payload byte of the next such frame until the
// handshake has ended, except while the core is in reset. A frame that ends
// during the handshake then waits in the frame register, and a later one
// replaces it, so a core held in reset never stops the ring.
module oxt_ring (
    input  wire        ring_clk,
    input  wire        reset,
    input  wire        reset_early,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_in_ready,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    input  wire        ring_out_ready,
    output reg  [79:0] payload,
    output reg         request,
    input  wire        acknowledge_async,
    input  wire        core_reset_async
);

    localparam LAST_POSITION = 4'd10;

    wire acknowledge;

    oxt_sync_bit u_acknowledge_sync (
        .clk(ring_clk),
        .data_async(acknowledge_async),
        .data_sync(acknowledge)
    );

    wire core_reset;

    oxt_sync_bit u_core_reset_sync (
        .clk(ring_clk),
        .data_async(core_reset_async),
        .data_sync(core_reset)
    );

    wire byte_taken = ring_in_valid & ring_in_ready;

    // frame position
    reg [3:0] frame_position;
    reg       frame_taken;

    wire at_header = frame_position == 4'd0;
    wire at_last_byte = frame_position == LAST_POSITION;
    wire header_taken = (ring_in_data == 8'h00) | (ring_in_data == 8'hff);

    wire [3:0] frame_position_next = !byte_taken ? frame_position : at_last_byte ? 4'd0 : frame_position + 4'd1;
    wire frame_taken_next = (byte_taken & at_header) ? header_taken : frame_taken;

    always @(posedge ring_clk) begin
        if (reset)
            frame_position <= 4'd0;
        else
            frame_position <= frame_position_next;
    end

    always @(posedge ring_clk) begin
        frame_taken <= frame_taken_next;
    end

    // header rewrite
    wire [7:0] header_forwarded = (ring_in_data == 8'h00) ? 8'h80 : ring_in_data - 8'd1;
    wire [7:0] byte_forwarded = (at_header & ~ring_in_data[7]) ? header_forwarded : ring_in_data;

    // slice
    reg       skid_valid;
    reg [7:0] skid_data;

    wire out_free = ~ring_out_valid | ring_out_ready;
    wire skid_valid_next = out_free ? (skid_valid & byte_taken) : (skid_valid | byte_taken);
    wire ring_out_valid_next = ~out_free | skid_valid | byte_taken;

    // The slice is emptied from the early reset, so that ring_out_valid is low
    // in every cycle in which reset is high.
    always @(posedge ring_clk) begin
        if (reset_early) begin
            skid_valid <= 1'b0;
            ring_out_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            ring_out_valid <= ring_out_valid_next;
        end
    end

    always @(posedge ring_clk) begin
        if (byte_taken)
            skid_data <= byte_forwarded;
    end

    always @(posedge ring_clk) begin
        if (out_free) begin
            if (skid_valid)
                ring_out_data <= skid_data;
            else
                ring_out_data <= byte_forwarded;
        end
    end

    // frame register, byte k at frame position k + 1
    // Written as one enable per byte because the netlist that Yosys made from
    // an indexed part-select here stored only bit 0 in simulation.
    reg [79:0] frame_data;
    integer index;

    always @(posedge ring_clk) begin
        for (index = 0; index < 10; index = index + 1) begin
            if (byte_taken & frame_taken & (frame_position == index + 1))
                frame_data[8 * index +: 8] <= ring_in_data;
        end
    end

    // a complete frame waiting for the crossing
    reg frame_waiting;

    wire frame_start = byte_taken & frame_taken & (frame_position == 4'd1);
    wire frame_end = byte_taken & frame_taken & at_last_byte;
    wire crossing_idle = ~request & ~acknowledge;
    wire payload_load = crossing_idle & (frame_end | frame_waiting);

    always @(posedge ring_clk) begin
        if (reset)
            frame_waiting <= 1'b0;
        else if (frame_end)
            frame_waiting <= ~crossing_idle;
        else if (payload_load | frame_start)
            frame_waiting <= 1'b0;
    end

    // payload, with the last byte straight from the ring when the frame ends
    always @(posedge ring_clk) begin
        if (payload_load) begin
            if (frame_waiting)
                payload <= frame_data;
            else
                payload <= {ring_in_data, frame_data[71:0]};
        end
    end

    // request side of the handshake
    wire request_next = payload_load | (request & ~acknowledge);

    always @(posedge ring_clk) begin
        if (reset)
            request <= 1'b0;
        else
            request <= request_next;
    end

    // input ready
    // A frame that waits to cross is replaced by the next one, which is
    // therefore not held either.
    wire payload_hold = (frame_position_next == 4'd1) & frame_taken_next & (request_next | acknowledge) & ~core_reset & ~frame_waiting;

    always @(posedge ring_clk) begin
        ring_in_ready <= ~reset_early & ~skid_valid_next & ~payload_hold;
    end

endmodule
