// Frame assembly slots

module rbs_assembly #(
  parameter int unsigned NUM_SLOTS = rbs_pkg::NUM_SLOTS,
  localparam int unsigned SLOT_W = $clog2(NUM_SLOTS)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              merge_valid,
  input  logic              merge_first,
  input  logic              merge_write,
  input  logic [SLOT_W-1:0] merge_slot,
  input  logic [3:0]        merge_window,
  input  logic [31:0]       merge_even_data,
  input  logic [31:0]       merge_odd_data,
  input  logic [31:0]       merge_even_mask,
  input  logic [31:0]       merge_odd_mask,
  input  logic [SLOT_W-1:0] read_slot,
  input  logic [2:0]        read_beat,
  output logic [63:0]       read_data
);

  localparam int unsigned LANES = 16;

  logic [LANES-1:0] window_lanes;
  logic [31:0]      lane [NUM_SLOTS][LANES];
  logic [LANES-1:0] lane_valid [NUM_SLOTS];
  logic [31:0]      read_low;
  logic [31:0]      read_high;
  logic             read_low_valid;
  logic             read_high_valid;

  // Decode the lanes of the window
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      window_lanes[j] = (merge_window == 4'(j)) || (j > 0 && merge_window == 4'(j - 1));
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic selected;

    assign selected = merge_valid & (merge_slot == SLOT_W'(s));

    // Clear the valid bits at allocation and mark each lane a placement writes.
    // A lane that is not valid reads as 0, so a slot needs no clear cycle.
    always_ff @(posedge clk) begin
      if (selected) begin
        lane_valid[s] <= (merge_first ? '0 : lane_valid[s]) | (merge_write ? window_lanes : '0);
      end
    end

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      logic        lane_clk;
      logic        keep;
      logic [31:0] bits;
      logic [31:0] bus_data;
      logic [31:0] bus_mask;

      if (j % 2 == 0) begin : g_even
        assign bus_data = merge_even_data;
        assign bus_mask = merge_even_mask;
      end else begin : g_odd
        assign bus_data = merge_odd_data;
        assign bus_mask = merge_odd_mask;
      end

      assign keep = lane_valid[s][j] & ~merge_first;

      // Clock a lane only when a placement writes it
      rbs_clock_gate u_lane_gate (
        .clk(clk),
        .enable(selected & merge_write & window_lanes[j]),
        .test_enable(scan_en),
        .clk_gated(lane_clk)
      );

      // The packer keeps data bits outside the mask at 0
      always_ff @(posedge lane_clk) begin
        bits <= bus_data | (bits & ~bus_mask & {32{keep}});
      end

      assign lane[s][j] = bits;
    end
  end

  // Read one beat for the E2E unit
  assign read_low = lane[read_slot][2*read_beat];
  assign read_high = lane[read_slot][2*read_beat+1];
  assign read_low_valid = lane_valid[read_slot][2*read_beat];
  assign read_high_valid = lane_valid[read_slot][2*read_beat+1];
  assign read_data = {read_high & {32{read_high_valid}}, read_low & {32{read_low_valid}}};

  // Check the slot of the read
  // The slots hold no reset, so rst_n serves only to hold this check off until the E2E unit's slot is known.
  read_slot_bounds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_slot < NUM_SLOTS);

endmodule
