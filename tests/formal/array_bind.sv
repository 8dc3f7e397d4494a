bind variable_size_array search_compare_check u_search_compare_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .search_valid   (search_valid),
  .compare_tag_as (compare_tag_as)
);
