Whole sign-off run on run 10
============================

``make signoff`` on a clean clone of commit cdd3b75 (RTL of commit 2f473c1),
with sign-off on eight cores, took 58 minutes. The layout stages were those
of run 10, rebuilt from the same files. The verdict line::

  SIGNOFF FAIL amaryllis_arb (not signed off): 23 passed; failed: record;
  open: bench, coverage, mutants, gatesim; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` had no row yet. A second run
of the checks that give the main figures, with ``--record``, writes it; that
run had not finished when this record was committed, so ``record`` stands as
an open item.

Lines of the report::

  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    9 of 9 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  bench        19 of 20 items passed
        fail run/test=single_channel,seed=11: ... 61 packets refused for space,
        2032 beyond the window, 0 overflows
  OPEN  mutants      0 of 1 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        45 of 45 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        9 of 9 items passed
  PASS  macros       19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 99 of the die's 494 windows
        note: 52714 markers lie in 18 rules that stock blocks break too
  PASS  routing      6 of 6 items passed
  OPEN  gatesim      19 of 22 items passed
        fail synth/test=single_channel,seed=11: fails from seed1, seed2, seed3, ones
        fail final/test=single_channel,seed=11: fails from seed1, seed2, seed3, ones
        fail final/test=resets,seed=10: fails from seed1, seed2, seed3, ones:
        BENCH FAIL 32 errors, after: 3040 ERROR resets: dec_valid not low
        during core reset
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       25 of 25 items passed
  PASS  sdc          26 of 26 items passed
  PASS  goals        2 of 2 items passed

Timing by mode and corner (worst item of each kind)::

  setup/func/SS      +45.1 ps   g_lane[2].u_reader.end_kind[1] to u_store.u_engine.selected[0]
  hold/func/SS       +40.5 ps
  hold/func/FF        +9.5 ps   lane 3 FIFO word to the next entry's scan input
  recovery/func/SS  +637 ps
  hold/shift/FF       +8.1 ps   scan_in[7] to u_store.u_writer.slot_data[497]/SI
  removal/shift/FF   +40.2 ps   core_rst_n to u_core_reset.stage1/RESETN
  drop/VDD  1.60 %, drop/VSS  1.68 % (limit 3 %)

Gate simulation of the resets run on the final netlist
------------------------------------------------------

The resets run passes on the RTL and on the synthesis netlist, and fails on
the final netlist from every start. All its errors (32 to 39 a start) fall in
the run's random start, between 3 and 45 ns, while ``core_rst_n`` is held low,
the other inputs toggle at random and ``scan_mode`` is high for a while;
``dec_valid`` stays high there. The reset cases after the random start pass.
Run 10 is the first layout with the clock gates of commit 2f473c1, one of
which clocks the output register behind ``dec_valid``. The RTL and the
synthesis netlist take the bench's random ``scan_en``, which opens every
clock gate through its test enable, while sign-off holds ``scan_en`` at 0 on
the final netlist, where scan is inserted. We suspect that difference but
have not shown it, so the item stays open.

Own scripts on run 10
---------------------

``make`` of each own script on run 10 (``make signoff`` stopped at the
``record`` failure before them, so they ran one by one on the same build)::

  scan_shift: pass, 16 chains            FIGURE scan_chain_flops 21462
  reset_unknowns: pass
  lane_clock_table: pass                 insertion 113.5 to 114.2 ps, skew 2.9 ps,
                                         spread 42.3 ps at most (SS)
  core_clock_tree: pass                  FIGURE core_insertion_ps 335.8
                                         FIGURE core_skew_ps 39.9
  floorplan_outline: pass                FIGURE start_utilization_pct 54.04
                                         FIGURE core_aspect 1.400
  slvt_share: pass                       FIGURE slvt_share_pct 0.85
  idle_power_ratio: FAIL idle power is 18.64% of the power under load, over 15%

The picture ``routed.png`` is run 10's final layout.

