r015: first whole sign-off run of the top
=========================================

The whole sign-off of the top ran on the routed layout of r011 (rebuilt spine)
with the partition's layout of r013, at four threads and ``patience = 4``. The
run was stopped after 75 minutes, in the design-rule check, and it read the
functional constraints while they were being changed for r016, so its
exception and scan-input figures are not reliable. The other groups finished::

   PASS  size, design, placement, bench, coverage, parasitics, corners,
         macros, power, constrained
   FAIL  structure    unread inputs reg_addr[0], reg_addr[1]; scan_out[0] to
                      scan_out[4] with drivers that can fight
   FAIL  equiv, rtl   24 of 2196 macro inputs differ: u_port0/scan_in[0] to
                      u_port5/scan_in[3]
   OPEN  lvs          pb_port is not drawn as in its library
   FAIL  gatesim      0 of 24: pb_sched.sv:161 assertion in the second cycle
   OPEN  electrical   slew 400.2 ps at rebuffer225742/A against 320 ps
   OPEN  slack        setup -89.6 ps at SS (911 ends), hold -63.9 ps in scan
                      shift at core_rst_n's synchronizer
   OPEN  clocks       port skew 52.3 ps against 50 ps at SS
   FAIL  grid, ir, sdc, crossings  passed, but with a pending row left over

Causes and what followed:

- The byte address bits ``reg_addr[1:0]`` are unread by design (registers are
  accessed whole); they are listed under ``[[allow]]`` with that reason.
- Stitching disconnected each ``scan_out`` port from its tie cell, but left
  the buffer that synthesis had put between them. The buffer's net kept the
  port's name, so the netlist written from the layout had two drivers on each
  ``scan_out``. Stitching now removes such buffers and ties (r016).
- The partitions' scan inputs are tied low in the RTL and joined into the
  chains by stitching, so equivalence found them changed. The RTL now joins
  the partitions' chains, and the layout puts the top's flops behind
  partition 5 (r017).
- The partition's GDS had been rebuilt for r013 after the top's GDS was
  merged, so the cell differed. Every later top build merges the current one.
- In the gate-level runs the top's reset pipeline powers up at random, and a
  partition ran for a few cycles before its reset arrived, which tripped its
  RTL assertions. The bench now turns the design's assertions on once the
  core reset has reached every unit (r017).
- The reset and scan inputs were not repaired for hold, because the
  functional constraints leave their hold untimed. The layout now repairs them
  as the shift constraints time them (r016).
- The design-rule check covers a fifth of the die in 10 um windows, 875 of
  them for this die. After 34 minutes 27 were done. Besides the classes that
  stock blocks show, their reports held V6.S.1-2-3 (4,866) and M6.W.2 (83)
  at the M5 to M8 via stacks of the strip's grid, which the grid of r019
  removes. A whole run of the top needs most of the machine for over two
  hours.

Not checked: routing, drc, mutants, levels and record did not finish.
