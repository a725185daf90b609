.. ============================================================================
.. route_9.rst : first base of release 1.4, power and area trial
.. ============================================================================

==============================================================
route_9: first base of release 1.4 with gated SRAM clocks
==============================================================

1. Changes against route_8
==========================

Route_9 is the first trial of the release 1.4 base, from synthesis through
the routed ECO, on the RTL with a clock gate for each SRAM macro (commit
d18767e). Its flow differs from route_8's in four ways.

- Each SRAM clock gate moves beside its macro's clock pin after global
  placement, and the tree gives it one buffer to the pin.
- The scan chains are stitched again after the clock tree, within their
  strips, with the flops grouped by clock leaf. Links across leaves fell
  from 15,446 to 2,731.
- Hold is repaired by class of endpoint. The tree stage repairs the SRAM
  pins to 10 ps and the rest only where they miss, the routing stage the
  SRAM pins to 20 ps and the rest to 6 ps, and the routed ECO the SRAM pins
  to 9 ps and the rest to 8 ps.
- The routed ECO and the final stage read OpenROAD's extraction of the
  routed DEF, which equals sign-off's. The router's own extraction read
  about 9% more wire capacitance in total (17% on the median net).

2. Hold gap by class
====================

Table 1 gives the gap between each reading of the flow and sign-off's
extraction at FF, over the endpoints whose sign-off hold slack is under
60 ps, on the final layouts of route_8 and route_9 (``flow/hold_gap.tcl``
and ``flow/hold_gap.py``). Every reading is of the same final netlist.

.. table:: Table 1. Hold gap, flow reading less sign-off, worst / 99th percentile (ps)

   ================================  ==============  ==============  ==============
   Reading, run                      SRAM pins       Scan links      Registers
   ================================  ==============  ==============  ==============
   placement, route_8                56.4 / 37.8     54.4 / 5.1      39.1 / 13.2
   placement, route_9                42.5 / 26.9     46.2 / 6.0      30.5 / 10.0
   global route, route_8             30.3 / 17.0     24.2 / 7.2      30.6 / 9.4
   global route, route_9             39.2 / 16.6     27.1 / 5.6      20.7 / 7.4
   router's extraction, route_8      12.2 / 6.3      9.4 / 3.5       10.4 / 3.8
   sign-off's extraction, route_9    0.00 / 0.00     0.00 / 0.00     0.00 / 0.00
   ================================  ==============  ==============  ==============

The estimates read the clocks later than sign-off on average (8 ps at
placement, 16 ps at the global route), so most of their hold misses are not
real, while single long paths read up to 56 ps too kind. The routed stages
now read sign-off's extraction exactly, so the routed ECO's margin is the
6 ps bar and a picosecond for the wires of its own buffers, which it
estimates before routing them.

3. Sign-off
===========

The base was signed off in one whole run (``signoff run
signoff/kangra_hds.toml -j 10``): every check passed but the record, whose
power, cell area, wire length and excepted endpoints differ from release
1.3's recorded figures, as the changes intend.

.. table:: Table 2. Sign-off figures of the base

   ===============================  ===========  ===========
   Figure                           route_8      route_9
   ===============================  ===========  ===========
   setup, func SS                   +19.8 ps     +31.4 ps
   hold, func FF                    +17.1 ps     +11.2 ps
   IR drop                          1.55%        1.18%
   power, workload                  218.49 mW    146.80 mW
   port register skew               16.2 ps      18.5 ps
   clock slew (sign-off)            34.2 ps      34.9 ps
   cell area                        19,968 um2   18,265 um2
   wire length                      1.226 m      1.315 m
   ===============================  ===========  ===========

The SRAM views fell from 102.45 to 31.35 mW, and the hold cells from 40,445
(2,488 um2) to 10,063 (665 um2), 1,740 of them on scan links. The
specification's power plan, hold plan and area budget take their figures
from this run.

4. What route_9 left open
=========================

Its scan chains were cut: the re-stitch after the tree followed only cells
named BUF and INV along a link and stopped at a clock inverter that repair
had put on it, so 421 flops of chain 3 lost their chain. Sign-off does not
trace chains, and the project's scan shift check, which shows it, was not
run on route_9 (run record route_10, section 3).
Its global route had no overflow in the 21 macro channels but 9 tracks over
the macros, one above the bar of 8. The page-0 guard was not made on it.
Both were taken up in route_10.
