module thermal_droop_sensor (
  input  logic       clk,
  input  logic       start,
  input  logic [5:0] trim,
  output logic [9:0] temp_code,
  output logic [9:0] droop_code
);

  timeunit 1ns;
  timeprecision 1ps;

  import thermal_droop_sensor_stimulus::*;

  // codes read zero until the first measurement
  initial begin
    temp_code = '0;
    droop_code = '0;
  end

  // codes set by the testbench appear 400 ps after the start edge
  always @(posedge clk) begin
    if (start) begin
      temp_code <= #400ps temp_code_next;
      droop_code <= #400ps droop_code_next;
      trim_at_start = trim;
      starts++;
    end
  end

endmodule
