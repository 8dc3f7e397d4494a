// Outputs left undriven become free inputs of the proof, so the macros and the clock gate cells may do anything.

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);
endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module thermal_droop_sensor (
  input  logic       clk,
  input  logic       start,
  input  logic [5:0] trim,
  output logic [9:0] temp_code,
  output logic [9:0] droop_code
);
endmodule
