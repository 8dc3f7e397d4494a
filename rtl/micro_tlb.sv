module micro_tlb #(
  parameter int ENTRIES = 16,
  parameter int PORTS = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [PORTS-1:0]       lookup_valid,
  input  logic [PORTS-1:0][31:0] lookup_ea,
  input  logic [PORTS-1:0]       lookup_as,
  output logic [PORTS-1:0]       lookup_hit,
  output logic [PORTS-1:0][23:0] lookup_rpn,
  output logic [PORTS-1:0][14:0] lookup_attr,

  input  logic [PORTS-1:0]       refill_valid,
  input  logic [PORTS-1:0]       refill_as,
  input  logic [PORTS-1:0][19:0] refill_epn,
  input  logic [PORTS-1:0][19:0] refill_mask,
  input  logic [PORTS-1:0][23:0] refill_rpn,
  input  logic [PORTS-1:0][14:0] refill_attr,

  input  logic                   purge
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_ts;
  logic [ENTRIES-1:0][19:0] entry_epn;
  logic [ENTRIES-1:0][19:0] entry_mask;
  logic [ENTRIES-1:0][23:0] entry_rpn;
  logic [ENTRIES-1:0][14:0] entry_attr;
  logic [ENTRIES-1:0]       victim;

  logic [PORTS-1:0]         refill_present;
  logic                     write_enable;
  logic                     write_as;
  logic [19:0]              write_epn;
  logic [19:0]              write_mask;
  logic [23:0]              write_rpn;
  logic [14:0]              write_attr;

  // refill select, lowest port whose page no entry holds yet
  always_comb begin
    write_as = 1'b0;
    write_epn = '0;
    write_mask = '0;
    write_rpn = '0;
    write_attr = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (refill_valid[port] & ~refill_present[port]) begin
        write_as = refill_as[port];
        write_epn = refill_epn[port];
        write_mask = refill_mask[port];
        write_rpn = refill_rpn[port];
        write_attr = refill_attr[port];
      end
    end
  end

  // A refill of a page that an entry already translates is dropped, so that several misses of one page in flight together do not evict other pages.
  // A dropped refill leaves the write to the next port whose page is new, so that a duplicate does not cost another port its refill.
  // Each refill port is checked on its own, and the enable needs only whether some port is new: the port select drives the entry data alone, not the gate enables.
  for (genvar port = 0; port < PORTS; port++) begin : g_refill
    logic [ENTRIES-1:0] covered;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign covered[entry] = entry_valid[entry] & (entry_ts[entry] == refill_as[port]) & (&(~(entry_epn[entry] ^ refill_epn[port]) | entry_mask[entry]));
    end

    assign refill_present[port] = |covered;

  end

  assign write_enable = (|(refill_valid & ~refill_present)) & ~purge;

  // entry storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic        ts;
    logic [19:0] epn;
    logic [19:0] mask;
    logic [23:0] rpn;
    logic [14:0] attr;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_enable & victim[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ts <= write_as;
      epn <= write_epn;
      mask <= write_mask;
      rpn <= write_rpn;
      attr <= write_attr;
    end

    assign entry_ts[entry] = ts;
    assign entry_epn[entry] = epn;
    assign entry_mask[entry] = mask;
    assign entry_rpn[entry] = rpn;
    assign entry_attr[entry] = attr;
  end

  // valid bits and round-robin victim
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      victim <= ENTRIES'(1);
    end else if (purge) begin
      entry_valid <= '0;
    end else if (write_enable) begin
      entry_valid <= entry_valid | victim;
      victim <= {victim[ENTRIES-2:0], victim[ENTRIES-1]};
    end
  end

  // lookup ports
  for (genvar port = 0; port < PORTS; port++) begin : g_lookup
    logic [ENTRIES-1:0]            match;
    logic [LEVELS:0][ENTRIES-1:0]  below;
    logic [ENTRIES-1:0]            select;
    logic [ENTRIES-1:0][23:0]      translated;
    logic [23:0]                   rpn;
    logic [14:0]                   attr;

    // compare against every entry, with the page offset of the rpn taken from the ea alongside
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign match[entry] = entry_valid[entry] & (entry_ts[entry] == lookup_as[port]) & (&(~(entry_epn[entry] ^ lookup_ea[port][31:12]) | entry_mask[entry]));
      assign translated[entry][23:20] = entry_rpn[entry][23:20];
      assign translated[entry][19:0] = (entry_rpn[entry][19:0] & ~entry_mask[entry]) | (lookup_ea[port][31:12] & entry_mask[entry]);
    end

    // The lowest matching entry is selected through a Kogge-Stone prefix OR, which keeps the select in log depth and gives one whole entry when entries overlap.
    assign below[0] = match;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        if (entry >= (1 << level)) begin : g_merge
          assign below[level+1][entry] = below[level][entry] | below[level][entry-(1<<level)];
        end else begin : g_pass
          assign below[level+1][entry] = below[level][entry];
        end
      end
    end

    assign select[0] = match[0];

    for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_select
      assign select[entry] = match[entry] & ~below[LEVELS][entry-1];
    end

    // result mux
    always_comb begin
      rpn = '0;
      attr = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        rpn = rpn | (translated[entry] & {24{select[entry]}});
        attr = attr | (entry_attr[entry] & {15{select[entry]}});
      end
    end

    assign lookup_hit[port] = lookup_valid[port] & (|match);
    assign lookup_rpn[port] = rpn;
    assign lookup_attr[port] = attr;
  end

endmodule
