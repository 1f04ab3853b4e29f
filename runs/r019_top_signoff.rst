r019: whole sign-off of the top on the frozen RTL
=================================================

The top was built again from the layout of r017 with one change to its power
grid (commit f372d60). The first whole run (r015) had found two classes of
design-rule markers that stock blocks do not show, both at the M5 to M8 via
stacks of the strip's grid::

   V6.S.1-2-3  Min. spacing between V6 : 45nm        4,866 markers in 27 windows
   M6.W.2      Max. vertical width of M6 : 640nm        83 markers

The stacks now use a cut pitch of 78 nm and at most four rows under each
1.6 um M8 strap, so the M6 landing pads are 0.288 um tall. A trial of the
deck on a window of the new grid showed neither class. The flow's routed
timing of this layout::

   timing: ss setup WNS -0.1 ps, TNS -0.1 ps, hold WNS 5.7 ps, TNS 0.0 ps
   timing: ff setup WNS 280.4 ps, TNS 0.0 ps, hold WNS 2.6 ps, TNS 0.0 ps

The whole sign-off of the top then ran on it at thirteen cores with
``--record``, after the partition's run of r018 had passed on the same RTL.

::

   PASS  lock, size, design, structure, bench, equiv, coverage, rtl, gatesim,
         parasitics, electrical, corners, placement, mutants, grid, power,
         lvs, macros, ir, constrained, sdc, routing
   FAIL  crossings    4 of 5 items passed
         fail unlisted/func: 4 crossings with no [[crossing]] entry: scan_in[3]
              (asynchronous) to u_port0.scan_in[3] (core_clk)
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.010775 ns, core_rst_n to
              u_rst.u_core_sync.stage1$_DFF_P_/D; 2 of 21657 endpoints miss
         fail hold/func/FF: -0.005224 ns, u_rb_fanout.lane_wdata[172]$_DFF_P_/QN
              to u_rb_fanout.lane_addr[38]$_DFF_P_/SI; 11 of 21652 endpoints miss
         fail hold/scan_shift/FF: the same 11 ends
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row solent_pb:clocks
   FAIL  exceptions   1 of 3 items passed
         fail reasons: 4 of 16 exceptions have no reason ... set_max_delay at
              constraints/solent_pb.func.sdc:80 ...
         fail paths: 8 of 24 exceptions match no path in any mode ...
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row solent_pb:drc
         note: the deck ran on 875 of the die's 4375 windows
         note: 279497 markers lie in 17 rules that stock blocks break too

Figures of this run: IR drop 1.05% on VDD and 1.89% on VSS (limit 2%), the
partition ports' registers within the 50 ps port skew at every corner, and the
top's power with each partition counted at the 62.07 mW of its own run.

Project checks on this layout (``make checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``
     - func SS setup -0.4 ps at ``g_port[0].u_xbar_out.enq_data[231]``; func
       and shift FF hold -0.8 ps at ``u_port2/pause_pin[3]``; shift SS passes
   * - ``check-clock-tree``
     - insertion 729.1 ps against 595 ps; largest skew 455.8 ps, from the
       clock of a root gate's counter to the gate's own clock pin
   * - ``check-scan-shift-solent_pb``
     - passes, 50,401 flops in 5 chains (12,563 to 12,570 in chains 0 to 3,
       140 in chain 4)
   * - ``check-idle-power``
     - passes, 11.4 mW idle against 216.6 mW at full load (5.2%)
   * - ``check-slvt-solent_pb``, ``check-channels-solent_pb``
     - pass, 0% SLVT, widest channel 11.772 um
   * - ``check-reset-x``, ``check-reset-x-netlist``
     - pass, 140 control outputs known

Causes and what followed:

- The scan inputs now reach partition 0's chains directly in the RTL, and the
  functional constraints false-path them, so the crossing check takes them as
  asynchronous inputs into ``core_clk``. They are listed as a static crossing
  of the functional mode, where ``scan_en`` held low deselects every scan
  input. The crossing check has not run again since.
- The reset inputs had their input delay from the mean clock arrival, which
  counted into the reset's one-period bound (run r020 moves it back to an
  ideal edge). The hold misses are scan links that the flow read 8 ps better
  at FF than sign-off; the routed repair now aims at the full margin (r020).
- Port skew now passes, so the pending row for the clocks is gone.
- The constraints file was changed twice while this run was in progress (the
  reset delays at 00:24 and the scan outputs' false path at 01:09). The
  exception check read the file's lines after those changes against the
  constraints that its timing sessions had read at the start, so its reasons
  and paths items point at the wrong lines. The exception, sdc and constrained
  checks ran again alone on the constraints as committed, on the layout of
  r020, in 108 minutes at three cores::

     PASS  exceptions   3 of 3 items passed
     PASS  constrained  19 of 19 items passed
     PASS  sdc          21 of 21 items passed
     figures: timed_endpoints=46978 exceptions=16 excepted_endpoints=342
- The design-rule check covered the 875 windows that sign-off draws for a die
  of this size, in about 150 minutes, nearly the whole run, and found
  no marker outside the rules that stock blocks break. The V6.S.1-2-3 and
  M6.W.2 markers of r015 are gone, so the pending row for the check is
  removed. The windows' own reports also hold width, area and enclosure
  markers on shapes that the window's edge cuts, which the check leaves out.

Not met or not checked: the whole run does not sign off the top; the
partition's run of r018 passed on the same RTL and bench.
