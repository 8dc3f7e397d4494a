module search_compare_check (
  input logic       clk,
  input logic       reset_n,
  input logic [1:0] search_valid,
  input logic       compare_tag_as
);

  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // traces start in reset
  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // The second port's "~compare_tag_as | page_match" and its stuck-at-0 mutant differ only while compare_tag_as is low.
  always_comb begin
    if (started & search_valid[1]) begin
      second_port_tag_as : assert (compare_tag_as);
    end
  end

  // reachability of both sides
  always_comb begin
    second_port_search : cover (started & search_valid[1]);
    first_port_id_search : cover (started & search_valid[0] & ~compare_tag_as);
  end

endmodule
