`timescale 1ns/1ps

module reset_edges_tb;

  localparam real CLK_PERIOD = 1.0718;
  localparam real PCLK_PERIOD = 10.0;
  localparam logic RESET_AT_START = 1'b0;
  localparam logic SCAN_AT_START = 1'b0;

  `include "martos_tlb_ports.svh"

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // edge 0 is the first clk edge that samples rst_n high, and the ready outputs are sampled at each edge
  int edge_count;
  int release_edge = -1;
  int rise_edge = -1;
  wire all_ready = if_req_ready & ls0_req_ready & ls1_req_ready & cmd_ready & fab_ready;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      release_edge = -1;
    end else if (release_edge < 0) begin
      release_edge = edge_count;
    end
    if (rst_n && rise_edge < 0 && all_ready === 1'b1) begin
      rise_edge = edge_count - release_edge;
    end
  end

  int failures;

  task automatic measure(input logic mode, input int expected);
    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b0;
    test_mode = mode;
    scan_en = 1'b0;
    repeat (20) @(posedge clk);
    rise_edge = -1;
    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (400) begin
      @(posedge clk);
      if (rise_edge >= 0) break;
    end
    if (rise_edge != expected) begin
      $display("RESET FAIL test_mode %b: ready outputs high at edge %0d after rst_n rose, not %0d", mode, rise_edge, expected);
      failures++;
    end else begin
      $display("test_mode %b: ready outputs high at edge %0d after rst_n rose", mode, rise_edge);
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    presetn = 1'b1;
    measure(1'b0, 133);
    measure(1'b1, 131);
    measure(1'b0, 133);
    if (failures == 0) begin
      $display("RESET PASS ready outputs at edge 133 in functional mode and 131 in test mode");
    end
    $finish;
  end

endmodule
