Link and read-back timing probe
===============================

The interface note gives cycle counts for alignment, the flush, the resets
and the read-back port that no bench run measures. We measured them on the
RTL of release 1.4 with a probe testbench of their own,
``tests/probes/link_probe_tb.sv``. It drives ``duc`` at its ports, watches
the lane buffers, the aligner and the register unit inside, and draws new
phases of the four lane clocks and of the reset edges against ``core_clk``
for every seed. Counts are in rising edges of ``core_clk`` after the event
(edge 1 is the first edge after it). L1 to L3 are the first rising edges of
a lane clock after its reset is released, and R1 to R3 those after a stopped
lane clock runs again.

.. code-block:: text

   tests/probes/run_link_probe.sh TEST SEEDS [+a=N +b=N +c=N +gaps]

Verilator models no metastability. A synchronizer flop that samples a
changing input can resolve a cycle late in silicon, and the counts below
then grow by one edge in the worst case.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - command
     - runs
     - measured
   * - lane reset of 2 to 10 lane cycles
     - ``reset 40 +a=2`` (and 3, 5, 10)
     - 160
     - ``lane_up`` at edge 5 after L3 (3.77 to 4.70 ns), drop condition
       cleared at edge 6, flush over at edge 7 to 10; the L3 word reached the
       hunt in every run
   * - lane reset of 1 lane cycle
     - ``reset 40 +a=1``
     - 40
     - ``lane_up`` at edge 1 to 5 after L3, drop cleared at edge 2 to 6
   * - stopped lane clock, 3 to 20 lane cycles
     - ``stop 40 +a=3`` (and 4, 6, 20)
     - 160
     - ``lane_up`` at edge 5 after R1, at most one edge after R2; R1, R2 and
       R3 words taken, R1 reached the hunt
   * - stopped lane clock with the lane full
     - ``stopfull 40 +a=6 +b=100 +c=400``
     - 40
     - R1 and R2 words lost to the full lane, R3 taken
   * - false marker d words before the frame marker
     - ``falsemarker 12 +a=d``, d = 1 to 26
     - 312
     - frame marker lost for d = 1 to 16 in every run and d = 17 in 3 of
       12, never for d = 18 to 26; for d up to 12 the hunt takes the false
       marker and the verify fails, from d = 13 the lane reaches 14 and is
       flushed, 19 to 24 edges from its cause to the flush's end
   * - failed verify, loss while aligned
     - ``verifyfail 40``
     - 40
     - the failing word popped and counted on the lanes without the marker
       and kept on the others; after a loss, popped on all four by the flush
   * - what ``DROPPED_WORDS`` counts
     - ``counting 30 +a=0 +b=0`` (a = 0, 1; b = 0, 2, 5)
     - 180
     - the count equals the flush pops and hunt discards in every run; the
       words held by a reset or stopped lane are not counted
   * - skew, every lane word valid
     - ``skew 30 +a=s``, s = 0 to 13
     - 210
     - aligned in every run up to s = 11 (largest level 13), 23 of 30 at 12,
       none at 13
   * - skew, one empty lane cycle in 33
     - ``skew 30 +a=s +gaps``, s = 8, 10, 11
     - 90
     - aligned in every run up to s = 10, 27 of 30 at 11
   * - converter bus at core reset entry
     - ``corereset_dac 3 +a=t``, t = 5 to 898 ps after an edge
     - 15
     - live data at edge 1 after the fall, ``dac_valid``, ``dac_i`` and
       ``dac_q`` 0 from edge 2
   * - lane reset ending after the core reset
     - ``bothreset 25 +a=N``, N = 0, 5, 20, 40
     - 100
     - first word taken at the 18th lane edge after the lane reset rises,
       16 lane cycles after its end
   * - core reset alone, lane clocks running
     - ``corereset 400 +a=0``, ``corereset 100 +a=1``
     - 500
     - first word taken 15.06 to 16.11 lane cycles after ``core_rst_n``
       rises, at lane edge 15 to 17
   * - response FIFO full
     - ``rbfifo 28``
     - 28
     - a read is dropped up to the edge that loads the value beat of the
       oldest response, and taken from the next
   * - command latency, lane skew 0 to 3 cycles
     - ``latency 100 +a=0``, ``latency 100 +a=3``
     - 200
     - a write takes effect at edge 8 after the last lane word of its link
       word is sampled (6.59 to 7.53 ns), a read's value is captured at
       edge 9 and its header beat is valid at edge 11

Flush that never ends
---------------------

A lane that comes up during a flush is marked fresh and is not popped, so
that its first word, which can be the hunt marker, reaches the hunt. When a
fresh lane reaches 14 words while another lane is still down, its overflow
keeps the drop condition, nothing pops it, and the aligner stays in flush
until a core reset. The level reads 17 with a full buffer and a head word:

.. code-block:: text

   stagger lane1_release=20 aligned=0 edge=20000 state=0 drop=1 fresh=1111 level=17,17,17,17 full_events=14537 flushes=1
   tworeset lane1_len=24 realigned=0 edge=20000 state=0 fresh=0110 level=0,17,17,0

.. list-table::
   :header-rows: 1

   * - case
     - command
     - lane resets end apart
     - acquired
   * - power-up, lanes 0, 2 and 3 released at lane cycle 3, lane 1 at a
     - ``stagger 6 +a=18``, ``stagger 20 +a=18``
     - 15 lane cycles
     - 26 of 26
   * -
     - ``stagger 20 +a=19``
     - 16
     - 8 of 20
   * -
     - ``stagger 6 +a=20``, ``+a=24``
     - 17, 21
     - 0 of 12
   * - aligned, lanes 1 and 2 reset together, lane 2 released after 4 lane
       cycles and lane 1 after a
     - ``tworeset 20 +a=16``
     - 12
     - 20 of 20
   * -
     - ``tworeset 20 +a=17``
     - 13
     - 4 of 20
   * -
     - ``tworeset 6 +a=18``, ``+a=24``
     - 14, 20
     - 0 of 12
   * - hung at power-up, then ``core_rst_n`` pulsed
     - ``recover 8 +a=24``
     - 21
     - 8 of 8

At power-up the core's reset flag delays every lane by the same 63 core
cycles after its clock is seen, which adds about two lane cycles of margin
over the case in operation. The interface note and the integration notes
now give the rule (release ``core_rst_n`` after the lane resets) and list
the hang. The RTL is unchanged, and the fault stands among the known
weaknesses until the aligner is repaired. Release 1.6 mends it
(runs/flush_round.rst).

Not checked
-----------

- The loss of the R1 word when the write pointer of a restarted lane
  crosses a cycle ahead of its clock toggle was read in ``rtl/lane_rx.sv``
  and not simulated, since it needs a synchronizer to resolve late.
- The stopped-clock cases ran with the other three lanes up. Two lanes
  whose clocks stop and restart apart were not run.
