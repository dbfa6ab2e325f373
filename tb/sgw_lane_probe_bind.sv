// ============================================================================
// sgw_lane_probe_bind.sv : lane probe attached to every lane
// ============================================================================

bind sgw_lane sgw_lane_probe lane_probe (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .lin_valid  (lin_valid),
  .lin_ready  (lin_ready),
  .lin_kind   (lin_kind),
  .lin_data   (lin_data)
);
