r024: whole sign-off of the partition after the closure changes
===============================================================

The partition's layout has not changed since run r013 (``6_final.def`` has
the same content), but its hand-off views now come from sign-off's own
extraction (commit 754d44f), and the limits carry the outline at freeze as a
goal on the die area. A whole run of the sign-off command was made on it
with ``--record``, at three cores beside the top's whole run (record r023),
from 06:18 to 08:07::

   signoff run signoff/pb_port.toml -j 3 --record --out build/signoff_runs/pb_port_whole
   SIGNOFF PASS pb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r018
     - This run
   * - Setup at SS; hold at FF
     - +10.7 ps; +10.5 ps
     - +10.7 ps; +10.5 ps
   * - Static IR drop
     - 0.41% (run r006)
     - 0.53% (3.7 mV)
   * - Power at TT
     - 62.1 mW
     - 62.1 mW
   * - DRC
     - only stock classes
     - no violation beyond the 27,566 stock markers
   * - Coverage; mutants caught
     - 100% lines, 99.1% branches
     - 100% lines, 99.1% branches; 96.7% (80.0% of control mutants)
   * - Die area (goal at most 37,120 um2)
     - 37,118 um2
     - 37,118 um2, 55.2% utilization

The bench now has the starvation phase of ``+test=voq_tokens`` and prints
its figures (longest wait 2,901 cycles, 8 packets), which ``--record`` added
to ``runs/signoff.csv``. The run was given its own folder so that the top's
run, which reads the partition's report in ``build/signoff/pb_port`` (run
r018 on the same GDS and RTL), was not disturbed.
