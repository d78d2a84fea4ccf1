// Lane pair stage check
//
// The core reset clears the valid bits of the lane pairs' register stages
// (specification, section Lane), so in the cycle after an edge in core reset
// no stage holds a sample. A sample kept through the reset reaches a lane only
// while every lane is empty and its clock stopped, so no port shows it. This
// check is bound into the snapshot input in the runs of make check-ranker and
// make check-review-case; the bench that sign-off runs stays at the ports.

module stage_reset_check #(
    parameter int ROUNDS = 5
) (
    input logic              clk,
    input logic              reset,
    input logic [ROUNDS-1:0] sample_valid
);

  logic reset_seen = 1'b0;
  int edges = 0;

  always @(posedge clk) begin
    if (reset_seen) begin
      edges++;
      if (sample_valid != '0) begin
        $display("BENCH FAIL: stages: a lane pair stage holds a sample (valid bits %b) in the cycle after an edge in core reset", sample_valid);
        $fatal(1, "stages: a sample was kept through a core reset");
      end
    end
    reset_seen <= reset;
  end

  final $display("stages: %0d edges after an edge in core reset checked, every stage empty", edges);

endmodule

bind snapshot_in stage_reset_check #(.ROUNDS(ROUNDS)) u_stage_reset_check (
    .clk          (clk),
    .reset        (reset),
    .sample_valid (sample_valid)
);
