r017: top with its control paths pipelined
==========================================

After r016 the fabric inputs met setup, and the 211 ends that still failed
were control paths that crossed the strip in one cycle. This run takes the
last RTL changes of the top that those paths call for, and the clock and scan
changes that the review of the spine asked for (rows CR-2 and CR-3 of the
design review). It was built from synthesis at commit 7c3e6a8, at six
threads, on the partition views of r013.

RTL:

- each root gate's counter registers the access, force and tail bits next to
  itself, and takes the reset of its own port instead of the centre's, whose
  register then had loads 520 um apart
- the configuration and gate status pipes between the west end and the centre
  have three stages instead of two
- the register bus has a stage at the master and a lane stage for each port on
  the way out, and a stage halfway from each pair to the centre and one at the
  master on the way back (five request and six response stages; the master
  waits 13 cycles for a response instead of 9)
- the partitions' scan chains are joined in the RTL, so that equivalence finds
  each partition's scan inputs as written

Layout:

- the centre column hangs on tap 2 as one group
- each chain runs through partitions 0 to 5 and then through the top's flops
  from the east end to ``scan_out`` at the west end

The bench's twelve runs pass, the admission run after its cycle limit was
raised from 20,000 to 40,000 (it needs 20,626 cycles with the slower register
accesses, against 19,394 before). The bench now turns the design's assertions
on once the core reset has reached every unit: in r015 the gate-level runs of
sign-off stopped on a partition assertion in the second cycle, while the top's
reset pipeline still held its power-up state.

.. list-table::
   :header-rows: 1

   * - Figure
     - r016
     - This run
   * - Synthesized cells, registers
     - 27,290, 9,170
     - 28,284, 9,739
   * - Placed cells (fill, decap and taps aside)
     - 77,545
     - 80,202
   * - Buffers and inverters
     - 56,198
     - 58,382
   * - Hold buffers
     - 10,225
     - 11,441
   * - Global-route SS setup WNS, TNS
     - -254.3 ps, -8.7 ns
     - -122.2 ps, -2.7 ns
   * - Routed SS setup WNS, TNS (flow)
     - -194.4 ps, -9.1 ns
     - +4.0 ps, 0
   * - Routed hold WNS at SS and FF (flow)
     - +17.1 ps, +2.7 ps
     - +4.7 ps, +2.8 ps
   * - Global route overflow, first and last
     - 393,296, then 15 tracks
     - 365,776, then 8 tracks on 5 edges
   * - Router faults
     - 0
     - 0

The flow's routed timing of the top meets setup and hold at both corners for
the first time::

   timing: ss setup WNS 4.0 ps, TNS 0.0 ps, hold WNS 4.7 ps, TNS 0.0 ps
   timing: ff setup WNS 261.2 ps, TNS 0.0 ps, hold WNS 2.8 ps, TNS 0.0 ps

Still open: the placed cells (80,202 against the plan's ceiling of 36,000 for
the top), the insertion delay (partition pins at 372 to 391 ps on the placed
spine, so about the 745 ps of r011 routed), and the 50 ps setup margin at
freeze, which the top's 4 ps does not give.
