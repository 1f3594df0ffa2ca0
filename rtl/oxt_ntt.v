// Oxtongue-NTT unit: NTT and automorphism engine beside one scratchpad bank
module oxt_ntt (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire [111:0] in_data,
    output wire         in_ready,
    output wire [4:0]   in_tile,
    output wire         out_valid,
    output wire [111:0] out_data,
    output wire [4:0]   out_tile,
    input  wire         out_ready,
    input  wire         cmd_valid,
    input  wire [63:0]  cmd_data,
    output wire         cmd_ready,
    output wire         cmd_done,
    output wire         cmd_error,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_in_ready,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    input  wire         ring_out_ready,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Scan chains are stitched after synthesis, so scan_in has no load here.
    assign scan_out = 8'd0;

    // resets
    wire reset_early;
    wire reset;
    wire ring_reset_early;
    wire ring_reset;

    oxt_reset_sync u_reset_core (
        .clk(clk),
        .reset_n_async(rst_n),
        .reset_early(reset_early),
        .reset(reset)
    );

    oxt_reset_sync u_reset_ring (
        .clk(ring_clk),
        .reset_n_async(ring_rst_n),
        .reset_early(ring_reset_early),
        .reset(ring_reset)
    );

    // configuration ring and crossing
    wire [79:0] ring_payload;
    wire        ring_request;
    wire        config_acknowledge;

    oxt_ring u_ring (
        .ring_clk(ring_clk),
        .reset(ring_reset),
        .reset_early(ring_reset_early),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_in_ready(ring_in_ready),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .ring_out_ready(ring_out_ready),
        .payload(ring_payload),
        .request(ring_request),
        .acknowledge_async(config_acknowledge),
        .core_reset_async(reset)
    );

    wire        between_commands;
    wire        load_done;
    wire        config_busy;
    wire        config_valid;
    wire [7:0]  config_id;
    wire [27:0] modulus;
    wire [17:0] recipe;
    wire        inverse;
    wire [16:0] galois;
    wire [16:0] galois_inverse;
    wire        tables_valid;

    oxt_config u_config (
        .clk(clk),
        .reset(reset),
        .request_async(ring_request),
        .payload(ring_payload),
        .acknowledge(config_acknowledge),
        .between_commands(between_commands),
        .load_done(load_done),
        .busy(config_busy),
        .config_valid(config_valid),
        .config_id(config_id),
        .modulus(modulus),
        .recipe(recipe),
        .inverse(inverse),
        .galois(galois),
        .galois_inverse(galois_inverse),
        .tables_valid(tables_valid)
    );

    // commands
    wire       exec_start;
    wire [1:0] exec_opcode;
    wire [4:0] exec_first_tile;
    wire [4:0] exec_last_tile;
    wire       exec_done;

    oxt_cmd u_cmd (
        .clk(clk),
        .reset(reset),
        .reset_early(reset_early),
        .cmd_valid(cmd_valid),
        .cmd_data(cmd_data),
        .cmd_ready(cmd_ready),
        .cmd_done(cmd_done),
        .cmd_error(cmd_error),
        .config_busy(config_busy),
        .config_valid(config_valid),
        .config_id(config_id),
        .tables_valid(tables_valid),
        .between_commands(between_commands),
        .exec_start(exec_start),
        .exec_opcode(exec_opcode),
        .exec_first_tile(exec_first_tile),
        .exec_last_tile(exec_last_tile),
        .exec_done(exec_done)
    );

    // sequencer
    wire        row_pass;
    wire        load_running;
    wire        ingress_start;
    wire [4:0]  ingress_tile;
    wire        ingress_done;
    wire        egress_start;
    wire [4:0]  egress_tile;
    wire        egress_done;
    wire        transform_bank;
    wire        egress_bank;
    wire [4:0]  transform_tile;
    wire        transform_busy;
    wire        constant_valid;
    wire        schedule_valid;
    wire [11:0] schedule_count;

    oxt_seq u_seq (
        .clk(clk),
        .reset(reset),
        .exec_start(exec_start),
        .exec_opcode(exec_opcode),
        .exec_first_tile(exec_first_tile),
        .exec_last_tile(exec_last_tile),
        .exec_done(exec_done),
        .load_done(load_done),
        .row_pass(row_pass),
        .load_running(load_running),
        .ingress_start(ingress_start),
        .ingress_tile(ingress_tile),
        .ingress_done(ingress_done),
        .egress_start(egress_start),
        .egress_tile(egress_tile),
        .egress_done(egress_done),
        .transform_bank(transform_bank),
        .egress_bank(egress_bank),
        .transform_tile(transform_tile),
        .transform_busy(transform_busy),
        .constant_valid(constant_valid),
        .schedule_valid(schedule_valid),
        .schedule_count(schedule_count)
    );

    // addresses, twiddle requests and lane map
    wire [7:0]  lane_source;
    wire [3:0]  lane_swap;
    wire        request_valid;
    wire [7:0]  request_index;
    wire [16:0] request_exponent0;
    wire [16:0] request_exponent1;
    wire [3:0]  transform_enable;
    wire [3:0]  transform_write;
    wire [31:0] transform_address;
    wire [3:0]  hold_load;
    wire [3:0]  network_select;
    wire [3:0]  output_load;
    wire [3:0]  output_upper;

    oxt_addrgen u_addrgen (
        .clk(clk),
        .reset(reset),
        .test_enable(scan_en),
        .inverse(inverse),
        .row_pass(row_pass),
        .galois(galois),
        .galois_inverse(galois_inverse),
        .ingress_start(ingress_start),
        .ingress_tile(ingress_tile),
        .in_tile(in_tile),
        .lane_source(lane_source),
        .lane_swap(lane_swap),
        .transform_tile(transform_tile),
        .transform_busy(transform_busy),
        .constant_valid(constant_valid),
        .schedule_valid(schedule_valid),
        .schedule_count(schedule_count),
        .request_valid(request_valid),
        .request_index(request_index),
        .request_exponent0(request_exponent0),
        .request_exponent1(request_exponent1),
        .sram_enable(transform_enable),
        .sram_write(transform_write),
        .sram_address(transform_address),
        .hold_load(hold_load),
        .network_select(network_select),
        .output_load(output_load),
        .output_upper(output_upper)
    );

    // ports
    wire [3:0]   ingress_write;
    wire [7:0]   ingress_address;
    wire [223:0] ingress_data;
    wire         load_valid;
    wire [1:0]   load_table;
    wire [7:0]   load_address;
    wire [55:0]  load_data;

    oxt_port_in u_port_in (
        .clk(clk),
        .reset(reset),
        .reset_early(reset_early),
        .test_enable(scan_en),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_ready(in_ready),
        .ingress_start(ingress_start),
        .ingress_load(load_running),
        .ingress_done(ingress_done),
        .lane_source(lane_source),
        .lane_swap(lane_swap),
        .ingress_write(ingress_write),
        .ingress_address(ingress_address),
        .ingress_data(ingress_data),
        .load_valid(load_valid),
        .load_table(load_table),
        .load_address(load_address),
        .load_data(load_data)
    );

    wire         egress_read;
    wire [7:0]   egress_address;
    wire [223:0] egress_data;

    oxt_port_out u_port_out (
        .clk(clk),
        .reset(reset),
        .reset_early(reset_early),
        .test_enable(scan_en),
        .row_pass(row_pass),
        .inverse(inverse),
        .egress_start(egress_start),
        .egress_tile(egress_tile),
        .egress_done(egress_done),
        .egress_read(egress_read),
        .egress_address(egress_address),
        .egress_data(egress_data),
        .out_valid(out_valid),
        .out_data(out_data),
        .out_tile(out_tile),
        .out_ready(out_ready)
    );

    // tile buffer
    wire [223:0] transform_read_data;
    wire [223:0] transform_write_data;

    oxt_tilebuf u_tilebuf (
        .clk(clk),
        .test_enable(scan_en),
        .transform_bank(transform_bank),
        .egress_bank(egress_bank),
        .transform_enable(transform_enable),
        .transform_write(transform_write),
        .transform_address(transform_address),
        .transform_write_data(transform_write_data),
        .transform_read_data(transform_read_data),
        .ingress_write(ingress_write),
        .ingress_address(ingress_address),
        .ingress_data(ingress_data),
        .egress_read(egress_read),
        .egress_address(egress_address),
        .egress_data(egress_data)
    );

    // lane networks and butterflies
    wire [55:0] network_x;
    wire [55:0] network_y;

    oxt_lanenet_in u_lanenet_in (
        .clk(clk),
        .reset(reset),
        .test_enable(scan_en),
        .read_data(transform_read_data),
        .hold_load(hold_load),
        .network_select(network_select),
        .network_x(network_x),
        .network_y(network_y)
    );

    // One gate per butterfly, placed beside it, so that each keeps its own
    // copy of the configuration registers.
    wire butterfly0_clk;
    wire butterfly1_clk;

    oxt_clock_gate #(
        .DRIVE(8)
    ) u_butterfly0_gate (
        .clk(clk),
        .enable(transform_busy | reset),
        .test_enable(scan_en),
        .gated_clk(butterfly0_clk)
    );

    oxt_clock_gate #(
        .DRIVE(8)
    ) u_butterfly1_gate (
        .clk(clk),
        .enable(transform_busy | reset),
        .test_enable(scan_en),
        .gated_clk(butterfly1_clk)
    );

    wire [27:0] twiddle0;
    wire [27:0] twiddle1;
    wire [27:0] x_out0;
    wire [27:0] y_out0;
    wire [27:0] x_out1;
    wire [27:0] y_out1;

    oxt_butterfly u_bf0 (
        .clk(butterfly0_clk),
        .inverse(inverse),
        .q(modulus),
        .recipe(recipe),
        .x_in(network_x[27:0]),
        .y_in(network_y[27:0]),
        .w_in(twiddle0),
        .x_out(x_out0),
        .y_out(y_out0)
    );

    oxt_butterfly u_bf1 (
        .clk(butterfly1_clk),
        .inverse(inverse),
        .q(modulus),
        .recipe(recipe),
        .x_in(network_x[55:28]),
        .y_in(network_y[55:28]),
        .w_in(twiddle1),
        .x_out(x_out1),
        .y_out(y_out1)
    );

    oxt_lanenet_out u_lanenet_out (
        .clk(clk),
        .reset(reset),
        .test_enable(scan_en),
        .x_out0(x_out0),
        .y_out0(y_out0),
        .x_out1(x_out1),
        .y_out1(y_out1),
        .output_load(output_load),
        .output_upper(output_upper),
        .write_data(transform_write_data)
    );

    // twiddles
    oxt_twiddle u_twiddle (
        .clk(clk),
        .reset(reset),
        .test_enable(scan_en),
        .modulus(modulus),
        .recipe(recipe),
        .request_valid(request_valid),
        .request_column(~row_pass),
        .request_inverse(inverse),
        .request_index(request_index),
        .request_exponent0(request_exponent0),
        .request_exponent1(request_exponent1),
        .twiddle0(twiddle0),
        .twiddle1(twiddle1),
        .load_valid(load_valid),
        .load_table(load_table),
        .load_address(load_address),
        .load_data(load_data)
    );

endmodule
