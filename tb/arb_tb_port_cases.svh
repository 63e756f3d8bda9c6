  // PORT CASES
  // Cases that judge cycle timing and rare states at the ports, run after the main test of some runs;
  // the workload and latency runs take none.
  task automatic port_cases();
  endtask
