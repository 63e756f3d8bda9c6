Port behaviour in the documents, release 1.6
============================================

The Interface said that between channels the complete head accepted first
always goes first, which the block does not do, and it left eleven outcomes at
the ports open. We read each one off release 1.5's RTL and wrote it into the
sentence or table where a reader of the Interface looks, with the derivation in
the Specification where it is not obvious. Nothing in the RTL, the testbench or
the layout changed.

Where a figure needed more than reading, we ran a scratch testbench in the
build folder (not committed). It drives ``amaryllis_arb`` directly with the
macro models, a 1.176 ns core clock, 2.56 ns lane clocks and a 10 ns management
clock, and logs every word that the decoder takes. Each case ran in the
simulator's compile-and-run command with two threads, on commit 31c927e, as
``+test=NAME`` with seeds 1 to 3 where a seed matters.

What the documents say now
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Sentence now
     - Found by
   * - Order between channels
     - Interface, Output: two exceptions, at most 16 packets on their way to the
       output plus one held head, and 8 core cycles after a head becomes complete
       (13 after the selection of the packet ahead of it when its next head is
       read back). Specification, Order between channels: the path and the 13
       cycles derived. The row on heads ready at once points to them.
     - RTL (release engine, reader, packer), with the 16 from ``skip``
   * - SKIP refusal
     - Interface, Commands: which entries the ring holds, and the refusal from
       47 to 38 queued packets with ``dec_ready`` low
     - ``skip`` and ``markers``
   * - Latency figure
     - Specification, Latency and throughput: lane edge that takes the header to
       the core edge that puts the first word on the pins, and the path to it
     - ``latency``, and the bench's own dating of a word
   * - Truncated packet, last segment
     - Interface, Output: ``dec_empty`` 0
     - RTL (reader), seen in ``stall``
   * - Lane reset and the FIFO
     - Interface, Resets: beats in the FIFO are dropped, fewer beats after a cut,
       no ``CNT_ABORT`` for a packet whose start beat was in the FIFO
     - RTL, seen in ``unmark`` (resets 0 to 5 cycles after the header edge send
       nothing to the tracker)
   * - Unlisted bits
     - Interface, Register port: read 0, writes ignored
     - RTL (registers), ``bits``: ``TIMEOUT`` reads ``000fffff`` after a write of
       all ones
   * - Frame counter after an overflow
     - Interface, Lanes: the dropped start beat counts as a lost frame
     - RTL (FIFO, reader)
   * - Unmark and a later header
     - Interface, Where requests meet: the unmark goes first
     - RTL (reader), ``unmark`` with and without ``+copy``
   * - ``TIMEOUT`` of 0 and a write during a stall
     - Interface, ``TIMEOUT`` and its row: the count runs at 0, modulo 2^20
     - RTL (reader)
   * - Stall bound at the pins
     - Interface, Lanes: cut from ``TIMEOUT`` + 4, never up to ``TIMEOUT`` + 1,
       last segment ``TIMEOUT`` + 11 to + 14, closing beat + 12 to + 15.
       Specification, Aborts: the derivation
     - RTL, ``stall`` with and without ``+even``
   * - One-beat packet with ``empty`` 2 to 7
     - Interface, Lanes: header taken, ``empty`` passed on
     - RTL (reader)
   * - Stopped lane clock
     - Interface, Lanes: a stall, cut without the last beat, which enters the
       FIFO when the clock runs again
     - ``stop`` with and without ``+stop_end``

Runs
----

``latency`` sends 400 in-order packets of 4 to 8 beats on the four lanes with
0 to 5 idle lane cycles between them::

  LATENCY header edge to first word edge: 13.19 to 14.18 core cycles;
  minus two lane cycles: 8.83 to 9.82

That is the edge on which the decoder takes the word. The bench dates a word one
edge earlier, which gives 7.83 to 8.82, the band of the gate bench record and
the path of the Specification without a tracker write-back (7.8 to 8.8).

``stall`` sends 240 in-order packets with a gap of 15 to 20 idle lane cycles
after the second or third beat, against a ``TIMEOUT`` of 34 to 46 written
before each packet. The gap is the time between the lane edges of the beats on
either side of it, and the figures are the extremes over seeds 1 to 3::

  STALL edge-to-edge gap minus TIMEOUT: longest whole 2.71, shortest cut 2.18 core cycles
  STALL cut packet's last word after the last beat, minus TIMEOUT: 11.18 to 12.17 core cycles
  STALL cut packet's last word after the last beat, minus TIMEOUT: 12.18 to 13.17 core cycles (+even)

Without ``+even`` three beats come before the gap, and the half line of the
third beat carries the error. With ``+even`` two beats come before it, their
line has already left when the cut comes, and a closing beat ends the packet.
Every cut packet's last segment had ``dec_empty`` 0, and every closing beat 7.

``skip`` holds ``dec_ready`` low after the channel's first packet, sends N
in-order packets of one channel and then one SKIP, for each packet length. The
first N that is refused:

======  ===  ===  ===  ===  ===  ===  ===  ===  ===
Beats   1    2    3    4    6    8    12   16   24
N       47   47   42   42   41   40   39   39   38
======  ===  ===  ===  ===  ===  ===  ===  ===  ===

The ring count at the refusal is 31 each time, so 16 to 7 packets were out of
the ring. ``markers`` sends 0 to 16 one-beat packets first and then SKIPs on an
empty window until one is refused. With 12 or fewer packets ahead, 80 SKIPs
were taken and none refused, because the markers leave the ring. With 16 ahead
the 32nd SKIP was refused.

``stop`` stops lane 0's clock after the edge that takes the third beat, with
``TIMEOUT`` at 100, and starts it again 400 core cycles later. The packet left
as the header and the first body beat with a closing beat, ``CNT_ABORT[0]`` read
1 and ``CNT_ORPHAN[0]`` 0, also when the third beat was the end beat.

``unmark`` resets lane 0 at 0 to 39 core cycles after the header edge of a
6-beat early packet that is followed at once by a copy of it (or by the next
packet), 400 times. In no trial did a header of the lane reach the tracker
between a cut early packet's verdict and its unmark.

Not checked
-----------

* No run of the project's testbench, sign-off or layout. The documents alone
  changed.
* The synchronizer that resolves one edge late has no model in simulation.
  The Interface's stall margins and departure times add that cycle by
  reasoning.
* The 8 and 13 cycles of the order exceptions are read from the RTL and the
  Specification, not measured. The 13 cycles hold with no other ring head being
  read back and room in the heap's arrival queue. Under heavy release traffic
  the read back can wait one cycle for each lower-numbered channel read back
  first, and no small bound was derived for that.
* No case was found in which a header that a lane had already requested goes
  to the tracker ahead of the unmark of an earlier cut early packet of the same
  lane. The reader requests a header only after the packet before it has taken
  its end beat, and a lane reset does not cut such a packet.
* The SKIP refusal counts are for a channel whose packets queue after a stalled
  output in steady state. Longer packets than 24 beats were not run.
