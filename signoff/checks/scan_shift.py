#!/usr/bin/env python3
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist

CHAINS = 16
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE_PREFIX = "spare_"
TIE = re.compile(r"^TIE(LO|HI)")


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


# CHAIN TRACE
# From each scan input through SI and QN pins, and any buffers or inverters
# that repair put between them (hold repair strings up to a few tens), to
# the scan_mode gate of the scan output.
def next_stage(netlist, net, chain, depth=0):
    found = []
    for instance, pin in netlist.connected(net):
        master = netlist.masters[instance]
        if pin == "SI":
            found.append(("flop", instance, 0))
        elif pin == "A" and instance == f"scan_out_gate_{chain}":
            found.append(("end", instance, 0))
        elif pin == "A" and PASS_THROUGH.match(master) and depth < 32:
            output = netlist.pin_net(instance, "Y")
            for kind, target, inverters in next_stage(netlist, output, chain, depth + 1):
                found.append((kind, target, inverters + master.startswith(("INV", "CKINV"))))
    return found


# Port buffers may stand between the scan_mode gate and its output port.
def to_port(netlist, net, port, depth=0):
    if net == port:
        return 0
    if depth >= 32:
        return None
    for instance, pin in netlist.connected(net):
        master = netlist.masters[instance]
        if pin == "A" and PASS_THROUGH.match(master):
            passed = to_port(netlist, netlist.pin_net(instance, "Y"), port, depth + 1)
            if passed is not None:
                return passed + master.startswith(("INV", "CKINV"))
    return None


def trace(netlist, chain):
    net = netlist.net(f"scan_in[{chain}]")
    flops = []
    inverters = 0
    while True:
        stages = next_stage(netlist, net, chain)
        if len(stages) != 1:
            return None, f"chain {chain} splits or stops after {len(flops)} flops ({len(stages)} ways on)"
        kind, instance, passed = stages[0]
        inverters += passed
        if kind == "end":
            passed = to_port(netlist, netlist.pin_net(instance, "Y"), netlist.net(f"scan_out[{chain}]"))
            if passed is None:
                return None, f"chain {chain}: {instance} does not drive scan_out[{chain}]"
            return (flops, inverters + passed), None
        if instance in flops or len(flops) > len(netlist.masters):
            return None, f"chain {chain} loops at {instance}"
        flops.append(instance)
        net = netlist.pin_net(instance, "QN")


# TESTBENCH
def testbench(cycles):
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic        scan_clk = 0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [CYCLES-1:0] applied [{CHAINS}];
  logic [CYCLES-1:0] seen    [{CHAINS}];

  amaryllis_arb dut (
    .core_clk(1'b0), .core_rst_n(1'b1),
    .lane0_clk(1'b0), .lane0_rst_n(1'b1), .lane0_valid(1'b0), .lane0_data('0), .lane0_ctrl('0),
    .lane1_clk(1'b0), .lane1_rst_n(1'b1), .lane1_valid(1'b0), .lane1_data('0), .lane1_ctrl('0),
    .lane2_clk(1'b0), .lane2_rst_n(1'b1), .lane2_valid(1'b0), .lane2_data('0), .lane2_ctrl('0),
    .lane3_clk(1'b0), .lane3_rst_n(1'b1), .lane3_valid(1'b0), .lane3_data('0), .lane3_ctrl('0),
    .dec_valid(), .dec_data(), .dec_sop(), .dec_eop(), .dec_empty(), .dec_error(), .dec_lane(),
    .dec_ready(1'b0),
    .mgmt_clk(1'b0), .mgmt_rst_n(1'b1), .mgmt_req(1'b0), .mgmt_we(1'b0), .mgmt_addr('0), .mgmt_wdata('0),
    .mgmt_ack(), .mgmt_rdata(),
    .scan_clk(scan_clk), .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  initial begin
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      scan_in = 16'($urandom);
      for (int chain = 0; chain < {CHAINS}; chain++) applied[chain][cycle] = scan_in[chain];
      @(posedge scan_clk);
      #1;
      for (int chain = 0; chain < {CHAINS}; chain++) seen[chain][cycle] = scan_out[chain];
    end

    // A bit applied before edge t is seen after edge t + length - 1.
    for (int chain = 0; chain < {CHAINS}; chain++) begin
      automatic int length = 0;
      automatic int inverted = 0;
      for (int delay = 0; delay < CYCLES - 64 && length == 0; delay++) begin
        automatic logic [CYCLES-1:0] difference = (seen[chain] >> delay) ^ applied[chain];
        automatic logic [CYCLES-1:0] window = {{CYCLES{{1'b1}}}} >> delay;
        if ((difference & window) == '0) begin
          length = delay + 1;
        end else if ((~difference & window) == '0) begin
          length = delay + 1;
          inverted = 1;
        end
      end
      if (length == 0) $display("chain %0d no match", chain);
      else $display("chain %0d length %0d inverted %0d", chain, length, inverted);
    end
    $finish;
  end
endmodule
"""


# SPARES
# A spare flop stays off the chains only while it is unused: its clock and
# inputs hang on a tie cell and nothing reads its output. Once an ECO uses
# it, it must be on a chain like any other flop.
def tied(netlist, instance, pin):
    net = netlist.pin_net(instance, pin)
    return net is not None and any(TIE.match(netlist.masters[name]) for name, _ in netlist.connected(net))


def unused_spare(netlist, instance):
    if not instance.startswith(SPARE_PREFIX):
        return False
    if not all(tied(netlist, instance, pin) for pin in ("CLK", "D", "SI", "SE")):
        return False
    output = netlist.pin_net(instance, "QN")
    return output is None or all(name == instance for name, _ in netlist.connected(output))


# PREPARE
def prepare(netlist_path, folder):
    if not os.path.isfile(netlist_path):
        fail(f"missing {netlist_path}")
    netlist = Netlist(netlist_path)
    spares = sorted(name for name, master in netlist.masters.items()
                    if master.startswith("SDFH") and unused_spare(netlist, name))
    scan_flops = sum(1 for master in netlist.masters.values() if master.startswith("SDFH")) - len(spares)
    chains = []
    for chain in range(CHAINS):
        found, problem = trace(netlist, chain)
        if problem:
            fail(problem)
        chains.append(found)
    on_chains = sum(len(flops) for flops, _ in chains)
    if len({flop for flops, _ in chains for flop in flops}) != on_chains:
        fail("a flop sits on two chains")
    if on_chains != scan_flops:
        fail(f"{on_chains} flops on chains, {scan_flops} scan flops in the netlist")
    longest = max(len(flops) for flops, _ in chains)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "spares.txt"), "w") as handle:
        handle.write("".join(f"{name} off the chains: unused spare, clock and inputs tied, output open\n" for name in spares))
    with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench(longest + 256))
    with open(os.path.join(folder, "chains.json"), "w") as handle:
        json.dump([{"flops": len(flops), "inverters": inverters} for flops, inverters in chains], handle)
    print(f"scan_shift: {CHAINS} chains traced, {on_chains} flops, longest {longest}")
    print(f"scan_shift: {len(spares)} unused spare flops off the chains (clock and inputs tied, output open), "
          f"listed in {folder}/spares.txt")


# JUDGE
def judge(folder):
    try:
        with open(os.path.join(folder, "chains.json")) as handle:
            chains = json.load(handle)
        with open(os.path.join(folder, "scan_shift.log")) as handle:
            log = handle.read()
    except (OSError, ValueError) as error:
        fail(str(error))
    measured = {}
    for line in log.splitlines():
        match = re.match(r"chain (\d+) (?:no match|length (\d+) inverted (\d))$", line.strip())
        if match:
            measured[int(match.group(1))] = (int(match.group(2) or 0), int(match.group(3) or 0))
    if len(measured) != CHAINS:
        fail(f"the simulation reported {len(measured)} of {CHAINS} chains (see {folder}/scan_shift.log)")

    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'shifted':>7} {'inverted':>8}")
    for chain, expected in enumerate(chains):
        length, inverted = measured[chain]
        flops = expected["flops"]
        good = length == flops and inverted == (flops + expected["inverters"]) % 2
        failures += not good
        print(f"{chain:>5} {flops:>6} {expected['inverters']:>9} {length:>7} {inverted:>8}{'' if good else '  FAIL'}")
    print(f"FIGURE scan_chain_flops {sum(chain['flops'] for chain in chains)}")
    if failures:
        fail(f"{failures} chains shift the wrong length or polarity")
    print(f"scan_shift: pass, {CHAINS} chains")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        judge(sys.argv[2])
    else:
        sys.exit("usage: scan_shift.py prepare NETLIST FOLDER | judge FOLDER")


if __name__ == "__main__":
    main()
