r018: RTL freeze and the partition's sign-off on it
===================================================

The RTL is frozen at commit 10dca23, the last change to ``rtl/``. That change
pipelined the top's control paths across the strip and joined the partitions'
scan chains in the RTL (record r017). It left the partition's RTL as it was
signed off in r013. The review rows that the runs still leave open are listed
in the design review and in ``signoff/pending``. From here on the RTL changes
only by a patch in ``eco/`` that make applies to a copy, and coverage runs in
CI at both levels.

The partition's layout of r013 was kept (its netlist, layout and views did not
change), and the whole sign-off of the partition ran again on the frozen RTL
and bench, since its bench is the top's bench with the top's RTL around it.
It ran at four threads with ``--record`` while the top's layout was rebuilt,
and took 47 minutes::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 80 of the die's 400 windows
         note: 27566 markers lie in 12 rules that stock blocks break too
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pb_port: 27 passed; not applicable: frozen, antenna, rebuilt,
         levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r013
     - This run
   * - Setup and hold slack (sign-off, ps)
     - +10.7, +10.5
     - +10.7, +10.5
   * - Power, bench workload (mW)
     - 62.6
     - 62.1
   * - Idle window of the gating run (ns)
     - 2,168 to 2,968
     - 2,188 to 2,988
   * - Throughput (egress cells per 1,000 cycles)
     - 1,000
     - 1,000

The idle window moved by 20 ns because register accesses now take a few
cycles longer. Coverage of the partition's RTL was 100% of lines and 99.1% of
branches in the CI step that now runs it. The setup margin at freeze is
10.7 ps against the plan's 50 ps, which stays open (``setup_margin_at_freeze``
in the pending list).
