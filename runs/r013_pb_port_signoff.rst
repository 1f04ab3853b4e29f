r013: partition rebuilt and signed off
======================================

Two changes reached the partition after r010: the scheduler's waiting set,
which stops a queue whose last packet was just picked from keeping the turn
(the slowest port then sends 1,000 cells per 1,000 cycles), and do-not-touch
port buffers, after a whole sign-off run of the first rebuild failed one item::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: mac_ready

Timing repair had folded the buffer of ``mac_ready`` into the AND2 behind it
(``remap16279``). The 695 buffers that ``buffer_ports`` puts on the signal
ports are now marked do-not-touch, and the partition was built again with
``make flow-pb_port THREADS=4`` into a build of its own and then moved into
place. The flow's own routed timing::

   place: 695 port buffers kept
   timing: ss setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 42.1 ps, TNS 0.0 ps
   timing: ff setup WNS 241.1 ps, TNS 0.0 ps, hold WNS 10.6 ps, TNS 0.0 ps

The whole sign-off then ran on this layout with ``--record``, at four
threads, beside the top's timing run, and passed in 44 minutes::

   figures: setup_slack_ns=0.010746 hold_slack_ns=0.010475 power_mw=62.593
            synth_cells=30702 bench_egress_cells_per_kcycle=1000
   SIGNOFF PASS pb_port: 27 passed; not applicable: frozen, antenna, rebuilt,
            levels, goals, faults, record

It wrote the figures to ``runs/signoff.csv``, which later runs are held to.

.. list-table::
   :header-rows: 1

   * - Figure
     - r003 and r006
     - This run
   * - Placed standard cells (fill, decap and taps aside)
     - 36,564
     - 36,314
   * - Routed setup WNS at SS, flow (ps)
     - +25.8
     - +10.1
   * - Routed hold WNS at FF, flow (ps)
     - +8.1
     - +10.6
   * - Port buffers
     - one missing (``mac_ready``)
     - all 695
   * - Sign-off groups
     - timing, layout, decks, power and IR; logic in r010
     - every check in one run

The setup margin at freeze asked for by the plan (50 ps) is not reached; the
worst path is still a link RAM into another link RAM, with about 30 ps of
derate on the RAMs' unshared clock insertion. Keeping the port buffers cost
about 13 ps of it against the first rebuild.
