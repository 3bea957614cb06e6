// Length of a bench run

module run_length;

  idetx_tb bench ();

  longint cycles = 0;
  longint beats = 0;
  longint mac_beats = 0;

  // Count the clk edges and the beats that leave on cph_
  always @(posedge bench.clk) begin
    cycles++;
    if (bench.cph_valid === 1'b1 && bench.cph_ready === 1'b1) begin
      beats++;
      if (bench.cph_mac === 1'b1)
        mac_beats++;
    end
  end

  final
    $display("run_length: %0d clk cycles, %0d egress beats, %0d of them with a MAC slot", cycles, beats, mac_beats);

endmodule
