First synthesis and the channel count
=====================================

The whole RTL was synthesized at the slow corner (``make synth``, commit
c5ca1c9 with the channel count as stated), with RVT first, then LVT and
SLVT, the four SRAM kinds last, every register kept under its own name, and
the instantiated clock gates kept.

=============  ======  ========  ===================  ============
``CHANNELS``   Cells   Area um2  of which macros um2  Vt R/L/SL %
=============  ======  ========  ===================  ============
64             86,524  23,729    10,719               91.7/5.2/3.2
48             81,578  23,049    10,719               92.5/4.4/3.1
=============  ======  ========  ===================  ============

The plan expected about 50,000 placed instances. Forty-eight channels come
nearest, so ``CHANNELS`` is 48 from commit a204963 on. The channel count
moves only the per-channel state (ring pointers, chain tails, cached ring
heads, the synchronized flags and the heap's list), about 5,000 cells.

The rest of the excess is logic the function needs, so nothing was cut:

* four lane FIFOs of 16 x 72 bits in flip-flops with a clock gate per entry
  (about 9,000 cells with the capture flops),
* the shared early table (64 entries, searched by channel and start) and
  the next-packet table (256 entries), about 15,000 cells together,
* the 30 counters of the register map (about 5,000 cells).

Unit synthesis while the RTL was written gave the slot manager 23,762
cells, the buffer writer 7,020, the output packer 5,983, the release heap
5,394 and the window tracker 8,605 (balanced) at 64 channels.
