// =============================================================================
// rast_tb_lane_probe.sv    Lane activity observed inside the rasterizer
// =============================================================================

// Observation only. The bench compiles this file with LANE_PROBE defined, and
// the bench that sign-off runs leaves it out, because it reaches inside the
// design and the flat netlists have none of these names.
module rast_tb_lane_probe #(
  parameter int LANES = 4
) (
  output logic [LANES-1:0] accumulator_takes_record,
  output logic [LANES-1:0] sweep_reads_cell
);

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    assign accumulator_takes_record[k] = monoceros_rast_tb.dut.gen_lane[k].u_lane.u_accum.record_valid;
    assign sweep_reads_cell[k]         = monoceros_rast_tb.dut.gen_lane[k].u_lane.u_sweep.read_enable;
  end

endmodule
