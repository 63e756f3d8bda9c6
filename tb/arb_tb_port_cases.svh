  // PORT CASES
  // Run after the main test and the gate case of some runs; the workload and latency runs take none.
  task automatic port_cases();
    case (test_name)
      "reorder": port_chains();
      default:   ;
    endcase
  endtask

  // CHAINS ON EVERY CHANNEL
  // With the output stalled, each channel fills its 32 ring slots and chains the rest. The release side still takes
  // a few ring entries of every channel into its token queue before it stops, so each channel gets twelve packets
  // more than the ring holds. Three channels at a time, one a lane, keep the held blocks and the reservations of the
  // packets in flight below the reserve, and their headers alternate at the tracker, so every chain link is written
  // between other channels' entries.
  localparam int PORT_CHAIN_PACKETS = arb_ref_model::RING_SLOTS + 12;
  localparam int PORT_CHAIN_LANES   = 3;

  task automatic port_chains();
    int words_before;
    gate_restart("chains");
    for (int channel = 0; channel < channels; channel++) begin
      void'(send_next(channel % 2, channel, 1, 4));
    end
    drain("chains sync");

    for (int first = 0; first < channels; first += PORT_CHAIN_LANES) begin
      ready_percent = 0;
      wait_core(4);
      words_before = scoreboard.words;
      for (int index = 0; index < PORT_CHAIN_PACKETS; index++) begin
        for (int lane = 0; lane < PORT_CHAIN_LANES && first + lane < channels; lane++) begin
          void'(send_next(lane, first + lane, random_range(1, 3), 4));
        end
      end
      wait_lanes();
      wait_core(100);
      gate_expect(scoreboard.words == words_before,
                  $sformatf("chains: %0d words left with dec_ready low", scoreboard.words - words_before));
      ready_percent = 100;
      drain($sformatf("chains on channels %0d to %0d", first, first + PORT_CHAIN_LANES - 1));
    end
    check_all("chains");
    gate_summary($sformatf("%0d packets on each of %0d channels", PORT_CHAIN_PACKETS, channels));
  endtask

