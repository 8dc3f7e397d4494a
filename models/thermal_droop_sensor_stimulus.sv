package thermal_droop_sensor_stimulus;

  timeunit 1ns;
  timeprecision 1ps;

  logic [9:0] temp_code_next = 10'd300;
  logic [9:0] droop_code_next = 10'd500;

  // what the sensor saw at its last start, for the testbench
  logic [5:0] trim_at_start = '0;
  int starts = 0;

endpackage
