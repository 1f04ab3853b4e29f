r008: first detailed route of the top
=====================================

The placement of r007 went through the global route (SS setup -245.7 ps,
hold -151.8 ps, 3 gcell edges short by 6 tracks) and into detailed routing,
to see whether the strip routes at all before the timing is closed. It did
not. The router stopped after its first pass and did not try to repair::

   [WARNING DRT-9910] 552279 violations are left after 0 rounds; this layout does not close.
   [INFO DRT-9984] Why: 113687 nets met in far more places than rounds can part.
   212216 Short  M6          72782 Cut Spacing V6       49314 Lef58EolKeepOut M6
    44317 Short  M7          35124 Lef58EolKeepOut M7   19441 Cut Short V6

All of the faults lie in the strip (y 198 to 349 um), and most are on M6 and
V6. The broadcast had been held to M6 and M7 (r004), so the global route
filled M6 in the strip to its last track: M6 carried 43% of its tracks over
the whole die, and the strip is 43% of the die's height, since the
partitions below block M6. A global route at full capacity leaves the
detailed router no room for ASAP7's end-of-line keep-outs and via spacing.
Extraction then refused the shorted layout (RCX-0577, 41,382 faults), so no
routed timing, fill or GDS came out of this run.

The broadcast and link nets now take M4 to M7, and the top's global route
keeps 30% of every layer's tracks in reserve
(``set_global_routing_layer_adjustment M2-M7 0.3``), so that it spreads the
broadcast over M4 and M6, whose use in the strip was about 40% and 100%.
