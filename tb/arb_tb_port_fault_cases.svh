  // PORT FAULT CASES
  // Each runs last in its run, from a restarted block.
  task automatic port_fault_cases();
    case (test_name)
      "errors":      fault_verdict_wrap();
      default:       ;
    endcase
  endtask

  localparam bit [11:0] REG_CNT_DUPLICATE = 'h012;
  localparam bit [11:0] REG_CNT_BEYOND    = 'h016;

  // VERDICTS NEAR 2^31
  localparam int WRAP_CHANNEL = 36;

  task automatic fault_verdict_wrap();
    bit [31:0] base;
    bit [31:0] beyond_before;
    bit [31:0] duplicate_before;
    bit [31:0] beyond;
    bit [31:0] duplicate;
    gate_restart("verdicts near 2^31");
    sync_channel(WRAP_CHANNEL, 32'(random_word()), 0, 10);
    base = next_seq[WRAP_CHANNEL];
    read_register(REG_CNT_BEYOND, beyond_before);
    read_register(REG_CNT_DUPLICATE, duplicate_before);

    // Ends past 2^31, then the most negative offset
    send(0, make(WRAP_CHANNEL, base + 32'h7FFF_FF80, 200, 4), 20);
    send(0, make(WRAP_CHANNEL, base + 32'h7FFF_FFFF, 1, 4), 20);
    send(0, make(WRAP_CHANNEL, base + 32'h7FFF_FFFF, 224, 4), 20);
    send(0, make(WRAP_CHANNEL, base + 32'h8000_0000, 224, 4), 20);
    wait_lanes();
    wait_core(40);

    read_register(REG_CNT_BEYOND, beyond);
    read_register(REG_CNT_DUPLICATE, duplicate);
    if (beyond - beyond_before != 3 || duplicate - duplicate_before != 1) begin
      fail($sformatf("verdicts near 2^31 (base %h): CNT_BEYOND +%0d and CNT_DUPLICATE +%0d, expected +3 and +1", base,
                     beyond - beyond_before, duplicate - duplicate_before));
    end
    send_next(1, WRAP_CHANNEL, 2, 5);
    check_all("verdicts near 2^31");
    check_channel(WRAP_CHANNEL, "verdicts near 2^31");
    gate_summary($sformatf("CNT_BEYOND +%0d, CNT_DUPLICATE +%0d", beyond - beyond_before,
                           duplicate - duplicate_before));
  endtask

