  // ACTIVITY GATE CASES
  // Run after the main test of some runs; the workload and latency runs take none.
  task automatic gate_cases();
  endtask
