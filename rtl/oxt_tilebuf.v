// Tile buffer: two SRAM banks for each of the four lanes. The transform uses
// one bank of every lane, and ingress writes the other. Egress reads all four
// lanes of its own bank at one address, which is the transform bank for a
// while after a transform ends and before the next one starts.
module oxt_tilebuf (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         transform_bank,
    input  wire         egress_bank,
    input  wire [3:0]   transform_enable,
    input  wire [3:0]   transform_write,
    input  wire [31:0]  transform_address,
    input  wire [223:0] transform_write_data,
    output wire [223:0] transform_read_data,
    input  wire [3:0]   ingress_write,
    input  wire [7:0]   ingress_address,
    input  wire [223:0] ingress_data,
    input  wire         egress_read,
    input  wire [7:0]   egress_address,
    output wire [223:0] egress_data
);

    // bank selection, bank B is in transform when transform_bank is set
    wire egress_a = egress_read & ~egress_bank;
    wire egress_b = egress_read & egress_bank;

    wire [3:0]   port_a_enable;
    wire [3:0]   port_b_enable;
    wire [3:0]   port_a_write;
    wire [3:0]   port_b_write;
    wire [31:0]  port_a_address;
    wire [31:0]  port_b_address;
    wire [223:0] port_a_data = transform_bank ? ingress_data : transform_write_data;
    wire [223:0] port_b_data = transform_bank ? transform_write_data : ingress_data;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_port
            wire ingress_a = transform_bank & ingress_write[lane];
            wire ingress_b = ~transform_bank & ingress_write[lane];
            wire transform_a = ~transform_bank & transform_enable[lane];
            wire transform_b = transform_bank & transform_enable[lane];
            wire [7:0] transform_lane_address = transform_address[8 * lane +: 8];

            assign port_a_enable[lane] = ingress_a | egress_a | transform_a;
            assign port_b_enable[lane] = ingress_b | egress_b | transform_b;
            assign port_a_write[lane] = ingress_a | (~transform_bank & transform_write[lane]);
            assign port_b_write[lane] = ingress_b | (transform_bank & transform_write[lane]);
            assign port_a_address[8 * lane +: 8] = ingress_a ? ingress_address : egress_a ? egress_address : transform_lane_address;
            assign port_b_address[8 * lane +: 8] = ingress_b ? ingress_address : egress_b ? egress_address : transform_lane_address;
        end
    endgenerate

    // macros
    wire [63:0] read_a0;
    wire [63:0] read_b0;
    wire [63:0] read_a1;
    wire [63:0] read_b1;
    wire [63:0] read_a2;
    wire [63:0] read_b2;
    wire [63:0] read_a3;
    wire [63:0] read_b3;

    oxt_sram u_lane0_a (
        .clk(clk),
        .test_enable(test_enable),
        .enable(port_a_enable[0]),
        .write(port_a_write[0]),
        .address(port_a_address[7:0]),
        .write_data({8'd0, port_a_data[55:0]}),
        .read_data(read_a0)
    );

    oxt_sram u_lane0_b (
        .clk(clk),
        .test_enable(test_enable),
        .enable(port_b_enable[0]),
        .write(port_b_write[0]),
        .address(port_b_address[7:0]),
        .write_data({8'd0, port_b_data[55:0]}),
        .read_data(read_b0)
    );

    oxt_sram u_lane1_a (
        .clk(clk),
        .test_enable(test_enable),
        .enable(port_a_enable[1]),
        .write(port_a_write[1]),
        .address(port_a_address[15:8]),
        .write_data({8'd0, port_a_data[111:56]}),
        .read_data(read_a1)
    );

    oxt_sram u_lane1_b (
        .clk(clk),
        .test_enable(test_enable),
        .enable(port_b_enable[1]),
        .write(port_b_write[1]),
        .address(port_b_address[15:8]),
        .write_data({8'd0, port_b_data[111:56]}),
        .read_data(read_b1)
    );

    oxt_sram u_lane2_a (
        .clk(clk),
        .test_enable(test_enable),
        .enable(port_a_enable[2]),
        .write(port_a_write[2]),
        .address(port_a_address[23:16]),
        .write_data({8'd0, port_a_data[167:112]}),
        .read_data(read_a2)
    );

    oxt_sram u_lane2_b (
        .clk(clk),
        .test_enable(test_enable),
        .enable(port_b_enable[2]),
        .write(port_b_write[2]),
        .address(port_b_address[23:16]),
        .write_data({8'd0, port_b_data[167:112]}),
        .read_data(read_b2)
    );

    oxt_sram u_lane3_a (
        .clk(clk),
        .test_enable(test_enable),
        .enable(port_a_enable[3]),
        .write(port_a_write[3]),
        .address(port_a_address[31:24]),
        .write_data({8'd0, port_a_data[223:168]}),
        .read_data(read_a3)
    );

    oxt_sram u_lane3_b (
        .clk(clk),
        .test_enable(test_enable),
        .enable(port_b_enable[3]),
        .write(port_b_write[3]),
        .address(port_b_address[31:24]),
        .write_data({8'd0, port_b_data[223:168]}),
        .read_data(read_b3)
    );

    // read data, bits [63:56] are always zero
    wire [223:0] read_a = {read_a3[55:0], read_a2[55:0], read_a1[55:0], read_a0[55:0]};
    wire [223:0] read_b = {read_b3[55:0], read_b2[55:0], read_b1[55:0], read_b0[55:0]};

    assign transform_read_data = transform_bank ? read_b : read_a;
    assign egress_data = egress_bank ? read_b : read_a;

endmodule
