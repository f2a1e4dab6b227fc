// ──────────────────────────────────────────────────────────────────────
//  queue_peak_props.sv · QUEUE_PEAK clear and update properties
// ──────────────────────────────────────────────────────────────────────

module queue_peak_props (
  input logic        clk,
  input logic        rst,
  input logic        clear,
  input logic [6:0]  queue_fill,
  input logic [6:0]  fill_peak,
  input logic [31:0] queue_peak
);

  logic       past_valid = 1'b0;
  logic [6:0] larger;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    larger     <= queue_fill > fill_peak ? queue_fill : fill_peak;
  end

  // Next value of the peak
  always_ff @(posedge clk) begin
    if (past_valid && $past(rst))
      reset_clears: assert (fill_peak == 7'd0);

    if (past_valid && $past(clear))
      clear_wins: assert (fill_peak == 7'd0);

    if (past_valid && !$past(rst) && !$past(clear))
      update_takes_larger: assert (fill_peak == larger);
  end

  // Read value
  always_ff @(posedge clk) begin
    upper_bits_zero: assert (queue_peak[31:7] == 25'd0);
    low_bits_peak: assert (queue_peak[6:0] == fill_peak);
  end

endmodule

// The queue fill, clear_toggle and axi_rst are left free at every clk edge.
// That covers each phase of the synchronous aclk crossing, so the single
// clock of core_stats is enough and no multiclock setup is used.
bind core_stats queue_peak_props peak_checks (
  .clk        (clk),
  .rst        (rst),
  .clear      (clear),
  .queue_fill (queue_fill),
  .fill_peak  (fill_peak),
  .queue_peak (queue_peak)
);
