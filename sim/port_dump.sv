// Port activity of the workload

module port_dump;

  idetx_tb bench ();

  // Dump the ports of the block alone, from the first edge after reset
  initial begin
    string path;
    if (!$value$plusargs("port_vcd=%s", path))
      path = "ports.vcd";
    $dumpfile(path);
    $dumpvars(1, bench.dut);
  end

endmodule
