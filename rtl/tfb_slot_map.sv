// Shadow and active slot maps with the commit between two crossings
module tfb_slot_map
  import tfb_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          map_write,
  input  logic [CELL_INDEX_BITS-1:0]                    map_index,
  input  logic [CELL_INDEX_BITS-1:0]                    map_value,
  output logic [CELL_INDEX_BITS-1:0]                    map_read_value,
  input  logic                                          commit_request,
  input  logic                                          commit_window,
  output logic                                          commit_pending,
  output logic [SLOT_MAP_ENTRIES*CELL_INDEX_BITS-1:0]   active_map
);

  // Shadow map
  // Each entry has its own clock gate, which replaces the write-enable mux on its seven flops.
  // Every gate of the maps also opens during reset. A simulation that starts with reset already
  // low sees no falling edge, so the reset value is taken at a clock.
  logic [CELL_INDEX_BITS-1:0] shadow [SLOT_MAP_ENTRIES];

  for (genvar entry = 0; entry < SLOT_MAP_ENTRIES; entry++) begin : g_shadow
    logic                       gated_clk;
    logic [CELL_INDEX_BITS-1:0] value;

    tfb_clock_gate u_gate (
      .clk        (clk),
      .enable     ((map_write && (map_index == CELL_INDEX_BITS'(entry))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= CELL_INDEX_BITS'(entry);
      end else begin
        value <= map_value;
      end
    end

    assign shadow[entry] = value;
  end

  // Read word
  // Each link's entries are read into a register beside them, and the link is chosen a clock
  // later, so that only seven bits a link travel to the read word. The index is held for the
  // whole access.
  localparam int ENTRY_BITS = $clog2(SLOTS);
  localparam int LINK_BITS = CELL_INDEX_BITS - ENTRY_BITS;

  logic [CELL_INDEX_BITS-1:0] link_read [LINKS];
  logic [LINK_BITS-1:0]       read_link;

  assign read_link = map_index[CELL_INDEX_BITS-1:ENTRY_BITS];

  for (genvar link = 0; link < LINKS; link++) begin : g_link_read
    logic [CELL_INDEX_BITS-1:0] value;

    always_ff @(posedge clk) begin
      value <= shadow[link * SLOTS + int'(map_index[ENTRY_BITS-1:0])];
    end

    assign link_read[link] = value;
  end

  always_ff @(posedge clk) begin
    map_read_value <= (read_link < LINK_BITS'(LINKS)) ? link_read[read_link] : '0;
  end

  // Commit
  logic commit;
  logic active_clk;

  assign commit = (commit_request || commit_pending) && commit_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= (commit_request || commit_pending) && !commit_window;
    end
  end

  // Active map
  tfb_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (commit || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < SLOT_MAP_ENTRIES; entry++) begin
        active_map[entry*CELL_INDEX_BITS +: CELL_INDEX_BITS] <= CELL_INDEX_BITS'(entry);
      end
    end else begin
      for (int entry = 0; entry < SLOT_MAP_ENTRIES; entry++) begin
        active_map[entry*CELL_INDEX_BITS +: CELL_INDEX_BITS] <= shadow[entry];
      end
    end
  end

endmodule
