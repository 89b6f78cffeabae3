// Bad input for the scan shift check: a stitched gunnison_psb of three cells a chain.
// Chain 3 is cut at its second cell, chain 5 has an extra inverter before scan_out,
// chain 12 holds four cells where the list gives three, and the list leaves out chain 9.
module gunnison_psb (clk, rst_n, hclk, hresetn, scan_en, scan_mode, scan_in, scan_out,
    dma_valid, dma_ready, dma_sta, dma_ac, dma_desc, mac_tsf, mac_rel_req_valid, mac_rel_req_ready,
    mac_rel_req_sta, mac_rel_valid, mac_rel_status, mac_rel_sta, mac_rel_ac, mac_rel_last, mac_rel_desc,
    mac_evt_valid, mac_evt_ready, mac_evt_sta, mac_evt_kind, mac_sp_valid, mac_sp_open, mac_sp_sta,
    ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout,
    ahb_hresp, ahb_hrdata);
 input clk;
 input rst_n;
 input hclk;
 input hresetn;
 input scan_en;
 input scan_mode;
 input [16:0] scan_in;
 output [16:0] scan_out;
 input dma_valid;
 output dma_ready;
 input [7:0] dma_sta;
 input [1:0] dma_ac;
 input [127:0] dma_desc;
 input [63:0] mac_tsf;
 input mac_rel_req_valid;
 output mac_rel_req_ready;
 input [7:0] mac_rel_req_sta;
 output mac_rel_valid;
 output [1:0] mac_rel_status;
 output [7:0] mac_rel_sta;
 output [1:0] mac_rel_ac;
 output mac_rel_last;
 output [127:0] mac_rel_desc;
 input mac_evt_valid;
 output mac_evt_ready;
 input [7:0] mac_evt_sta;
 input mac_evt_kind;
 output mac_sp_valid;
 output mac_sp_open;
 output [7:0] mac_sp_sta;
 input ahb_hsel;
 input [13:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input ahb_hwrite;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 input ahb_hready;
 output ahb_hreadyout;
 output ahb_hresp;
 output [31:0] ahb_hrdata;

 assign dma_ready = '0;
 assign mac_rel_req_ready = '0;
 assign mac_rel_valid = '0;
 assign mac_rel_status = '0;
 assign mac_rel_sta = '0;
 assign mac_rel_ac = '0;
 assign mac_rel_last = '0;
 assign mac_rel_desc = '0;
 assign mac_evt_ready = '0;
 assign mac_sp_valid = '0;
 assign mac_sp_open = '0;
 assign mac_sp_sta = '0;
 assign ahb_hreadyout = '0;
 assign ahb_hresp = '0;
 assign ahb_hrdata = '0;

 wire chain0_q0;
 SDFHx1_ASAP7_75t_R chain0_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 wire chain0_q1;
 SDFHx1_ASAP7_75t_R chain0_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 wire chain0_q2;
 SDFHx1_ASAP7_75t_R chain0_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
 assign scan_out[0] = chain0_q2;

 wire chain1_q0;
 SDFHx1_ASAP7_75t_R chain1_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 wire chain1_q1;
 SDFHx1_ASAP7_75t_R chain1_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 wire chain1_q2;
 SDFHx1_ASAP7_75t_R chain1_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
 assign scan_out[1] = chain1_q2;

 wire chain2_q0;
 SDFHx1_ASAP7_75t_R chain2_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 wire chain2_q1;
 SDFHx1_ASAP7_75t_R chain2_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
 wire chain2_q2;
 SDFHx1_ASAP7_75t_R chain2_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
 assign scan_out[2] = chain2_q2;

 wire chain3_q0;
 SDFHx1_ASAP7_75t_R chain3_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 wire chain3_q1;
 SDFHx1_ASAP7_75t_R chain3_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(chain3_q1));
 wire chain3_q2;
 SDFHx1_ASAP7_75t_R chain3_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
 assign scan_out[3] = chain3_q2;

 wire chain4_q0;
 SDFHx1_ASAP7_75t_R chain4_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
 wire chain4_q1;
 SDFHx1_ASAP7_75t_R chain4_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
 wire chain4_q2;
 SDFHx1_ASAP7_75t_R chain4_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
 assign scan_out[4] = chain4_q2;

 wire chain5_q0;
 SDFHx1_ASAP7_75t_R chain5_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
 wire chain5_q1;
 SDFHx1_ASAP7_75t_R chain5_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
 wire chain5_q2;
 SDFHx1_ASAP7_75t_R chain5_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
 INVx1_ASAP7_75t_R chain5_extra (.A(chain5_q2), .Y(scan_out[5]));

 wire chain6_q0;
 SDFHx1_ASAP7_75t_R chain6_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
 wire chain6_q1;
 SDFHx1_ASAP7_75t_R chain6_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
 wire chain6_q2;
 SDFHx1_ASAP7_75t_R chain6_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
 assign scan_out[6] = chain6_q2;

 wire chain7_q0;
 SDFHx1_ASAP7_75t_R chain7_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
 wire chain7_q1;
 SDFHx1_ASAP7_75t_R chain7_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
 wire chain7_q2;
 SDFHx1_ASAP7_75t_R chain7_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
 assign scan_out[7] = chain7_q2;

 wire chain8_q0;
 SDFHx1_ASAP7_75t_R chain8_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
 wire chain8_q1;
 SDFHx1_ASAP7_75t_R chain8_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
 wire chain8_q2;
 SDFHx1_ASAP7_75t_R chain8_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_q1), .QN(chain8_q2));
 assign scan_out[8] = chain8_q2;

 wire chain9_q0;
 SDFHx1_ASAP7_75t_R chain9_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
 wire chain9_q1;
 SDFHx1_ASAP7_75t_R chain9_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain9_q0), .QN(chain9_q1));
 wire chain9_q2;
 SDFHx1_ASAP7_75t_R chain9_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain9_q1), .QN(chain9_q2));
 assign scan_out[9] = chain9_q2;

 wire chain10_q0;
 SDFHx1_ASAP7_75t_R chain10_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
 wire chain10_q1;
 SDFHx1_ASAP7_75t_R chain10_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain10_q0), .QN(chain10_q1));
 wire chain10_q2;
 SDFHx1_ASAP7_75t_R chain10_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain10_q1), .QN(chain10_q2));
 assign scan_out[10] = chain10_q2;

 wire chain11_q0;
 SDFHx1_ASAP7_75t_R chain11_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q0));
 wire chain11_q1;
 SDFHx1_ASAP7_75t_R chain11_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_q0), .QN(chain11_q1));
 wire chain11_q2;
 SDFHx1_ASAP7_75t_R chain11_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_q1), .QN(chain11_q2));
 assign scan_out[11] = chain11_q2;

 wire chain12_q0;
 SDFHx1_ASAP7_75t_R chain12_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q0));
 wire chain12_q1;
 SDFHx1_ASAP7_75t_R chain12_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain12_q0), .QN(chain12_q1));
 wire chain12_q2;
 SDFHx1_ASAP7_75t_R chain12_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain12_q1), .QN(chain12_q2));
 wire chain12_q3;
 SDFHx1_ASAP7_75t_R chain12_cell3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain12_q2), .QN(chain12_q3));
 assign scan_out[12] = chain12_q3;

 wire chain13_q0;
 SDFHx1_ASAP7_75t_R chain13_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_q0));
 wire chain13_q1;
 SDFHx1_ASAP7_75t_R chain13_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain13_q0), .QN(chain13_q1));
 wire chain13_q2;
 SDFHx1_ASAP7_75t_R chain13_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain13_q1), .QN(chain13_q2));
 assign scan_out[13] = chain13_q2;

 wire chain14_q0;
 SDFHx1_ASAP7_75t_R chain14_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_q0));
 wire chain14_q1;
 SDFHx1_ASAP7_75t_R chain14_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain14_q0), .QN(chain14_q1));
 wire chain14_q2;
 SDFHx1_ASAP7_75t_R chain14_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain14_q1), .QN(chain14_q2));
 assign scan_out[14] = chain14_q2;

 wire chain15_q0;
 SDFHx1_ASAP7_75t_R chain15_cell0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_q0));
 wire chain15_q1;
 SDFHx1_ASAP7_75t_R chain15_cell1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain15_q0), .QN(chain15_q1));
 wire chain15_q2;
 SDFHx1_ASAP7_75t_R chain15_cell2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain15_q1), .QN(chain15_q2));
 assign scan_out[15] = chain15_q2;

 wire chain16_q0;
 SDFHx1_ASAP7_75t_R chain16_cell0 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(chain16_q0));
 wire chain16_q1;
 SDFHx1_ASAP7_75t_R chain16_cell1 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(chain16_q0), .QN(chain16_q1));
 wire chain16_q2;
 SDFHx1_ASAP7_75t_R chain16_cell2 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(chain16_q1), .QN(chain16_q2));
 assign scan_out[16] = chain16_q2;

endmodule
