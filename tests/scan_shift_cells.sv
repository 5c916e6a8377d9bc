`timescale 1ns / 1ps

// The kit's flops behind a clock-to-output delay of 50 ps. With zero-delay models a flop one clock buffer
// further down the tree samples its neighbour's new output in the same edge, and the chain seems shorter.

module scan_shift_SDFHx1 (
  output wire QN,
  input  wire D, SE, SI, CLK
);

  wire cell_output;

  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_output;

endmodule

module scan_shift_SDFHx2 (
  output wire QN,
  input  wire D, SE, SI, CLK
);

  wire cell_output;

  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_output;

endmodule

module scan_shift_SDFHx3 (
  output wire QN,
  input  wire D, SE, SI, CLK
);

  wire cell_output;

  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_output;

endmodule

module scan_shift_SDFHx4 (
  output wire QN,
  input  wire D, SE, SI, CLK
);

  wire cell_output;

  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_output;

endmodule

module scan_shift_DFFHQNx1 (
  output wire QN,
  input  wire D, CLK
);

  wire cell_output;

  DFFHQNx1_ASAP7_75t_R u_cell (.QN(cell_output), .D(D), .CLK(CLK));
  assign #0.05 QN = cell_output;

endmodule

module scan_shift_DFFHQNx2 (
  output wire QN,
  input  wire D, CLK
);

  wire cell_output;

  DFFHQNx2_ASAP7_75t_R u_cell (.QN(cell_output), .D(D), .CLK(CLK));
  assign #0.05 QN = cell_output;

endmodule

module scan_shift_DFFHQNx3 (
  output wire QN,
  input  wire D, CLK
);

  wire cell_output;

  DFFHQNx3_ASAP7_75t_R u_cell (.QN(cell_output), .D(D), .CLK(CLK));
  assign #0.05 QN = cell_output;

endmodule

module scan_shift_DFFASRHQNx1 (
  output wire QN,
  input  wire D, RESETN, SETN, CLK
);

  wire cell_output;

  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(cell_output), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.05 QN = cell_output;

endmodule
