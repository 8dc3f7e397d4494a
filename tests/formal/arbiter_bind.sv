bind lookup_arbiter search_compare_check u_search_compare_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .search_valid   (vsa_search_valid),
  .compare_tag_as (compare_tag_as)
);
