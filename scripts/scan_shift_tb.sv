`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int SEQUENCE_BITS = 72;
  localparam logic [SEQUENCE_BITS-1:0] SEQUENCE = {
    8'b0110_1001,
    8'b1000_0000, 8'b0100_0000, 8'b0010_0000, 8'b0001_0000,
    8'b0000_1000, 8'b0000_0100, 8'b0000_0010, 8'b0000_0001
  };

  localparam logic RESET_AT_START = 1'b1;
  localparam logic SCAN_AT_START = 1'b1;

  `include "martos_tlb_ports.svh"

  // both shift clocks at 100 MHz, in phase
  always #(PERIOD / 2) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int longest = 0;

  // Each chain starts the sequence nine bits further on, so that two chains swapped at their ports do not pass.
  function automatic logic shift_bit(input int chain, input int step);
    if (step < 0 || step >= SEQUENCE_BITS) begin
      return 1'b0;
    end
    return SEQUENCE[SEQUENCE_BITS - 1 - (step + 9 * chain) % SEQUENCE_BITS];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // After a step of n rising edges, scan_out[k] shows the bit that went in at step n - length[k].
    for (int step = 0; step <= longest + SEQUENCE_BITS; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        logic expected;
        offset = step - length[chain];
        if (offset >= 0 && offset < SEQUENCE_BITS) begin
          expected = shift_bit(chain, offset) ^ (invert[chain] != 0);
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("SCAN FAIL chain %0d: scan_out is %b, not %b, %0d edges after bit %0d went in",
                       chain, scan_out[chain], expected, length[chain], offset);
            end
          end
        end
        scan_in[chain] = shift_bit(chain, step);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN PASS chain %0d: %0d bits out after %0d edges%0s", chain, SEQUENCE_BITS, length[chain],
                 invert[chain] ? ", inverted" : "");
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong", chain, errors[chain], SEQUENCE_BITS);
      end
    end
    $finish;
  end

endmodule
