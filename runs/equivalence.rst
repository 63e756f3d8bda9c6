Equivalence without the don't-care on x
=======================================

The channel number is six bits wide and the design has 48 channels, so a
lookup in a per-channel array can name entries 48 to 63. The RTL gives such
a read as x. Equivalence took every x of the RTL reference as don't-care,
because channels never reach 48 in operation. Commit 19c9568 bounded the
window tracker's flags, but the slot manager still read its ring counts,
ring heads, chain tails, full flags and head cache with the bare channel.

Cause
-----

When the reference was written from the frozen RTL, synthesis listed six
reads that could pass the end of a 48-entry array, all in the slot manager:
``ring_at_max``, ``ring_count`` and ``ring_head`` at the verdict, ``chain_tail``
at the stage, and ``cache_valid`` and the head cache at the end event. Without
the don't-care, each of these is a free value that the netlist has to match,
while synthesis gave the netlist one fixed value there. The check then found
no relation between the registers of the two designs.

We repeated the check on the frozen RTL with the don't-care removed (the
``main`` RTL at ee09ac9, placed netlist, four threads). It ended inconclusive
(exit 2) after 15 min 52 s, as run 13 had. Its report listed 16 differing
points and named as suspects the data pins of ``u_slots.ring_count`` and of
the buffer writer's bank data registers (``u_writer.slot_data``). It left
15,177 registers of the reference unpaired and compared no point.

Fix
---

Commit 75f33d4 reads every per-channel array of the slot manager through a
small function that compares the whole channel number with each channel and
returns 0 for any other. The chain tail and head cache writes compare the
same way, so a write to a channel past the last one is dropped. The refill
address, the sequencer's head lookup and the checks use the same functions.
Nothing changes for channels 0 to 47. The rest of the RTL was searched for
arrays sized by the channel count or by another size that is not a power of
two. The release heap indexes its channel arrays only with loop indices, and
the register port's counter reads stay below its 30 entries, so the slot
manager was the only case.

Commit 378372f then removes the don't-care from the equivalence job.

After the fix the reference lists no read past the end of an array. It
still holds two kinds of x, and the proof shows that neither decides an
outcome: the default of the selectors that if/else chains build (release
engine, lane readers, lane FIFOs), whose register is not enabled when no
branch is taken, and the free list's queue shift, which is guarded by the
queue depth.

Result
------

Both runs used the same job on four threads with a budget of 1,800 s.

===============================  ====================  ====================
Figure                           Frozen RTL (ee09ac9)  Bounded (378372f)
===============================  ====================  ====================
Reads past an array's end        6                     0
Cells after synthesis            83,245                83,237
Cell area (um2)                  23,230.5              23,235.9
Verdict                          inconclusive, exit 2  equivalent, exit 0
Compare points                   0 compared            1,506 compared
Wall time                        15 min 52 s           25 s
Peak memory                      2.2 GB                2.1 GB
===============================  ====================  ====================

The bench was run on the bounded RTL in both simulators. The sign-off bench
check (``--only bench``) passed all 12 runs in 169 s, with the usual figures
(``bench_intake_gbps=100``, ``bench_latency_cycles=9``). The four-state
simulator ran the same 12 runs with their seeds, and each ended in
``BENCH PASS``. The design checks of sign-off also passed (14 of 14). The rest of the CI
flow on this branch passed too: placement, the early sign-off on the placed
layout (placement, constrained, exceptions, sdc) and the floorplan check.

Not run on this change: coverage, mutants, gate-level simulation and the
layout stages after placement. The lock check had nothing to compare in the
working clone.
