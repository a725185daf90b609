# kangra-hds

kangra-hds is the receive header-data split engine of one port of a dual-port
400GbE server NIC. It takes frames from the MAC as a 512-bit AXI4-Stream,
keeps each frame's L2 to L4 header (at most 128 bytes) in a header store and
sends it to the queue engine as a notification before the frame ends, and
writes the payload through a 512-bit AXI4 write master into 4 KiB
device-memory pages taken from eight host-filled pools. A frame tracker
follows every frame until its status and write responses are in, and
cancels or poisons a frame whose CRC fails. The block is one flat level,
`kangra_hds`, in ASAP7 at 1.41 GHz, with 26 SRAM macros in an L-shaped
outline whose north-east notch holds the port's PTP timestamp unit.

![Routed layout of kangra_hds (run route_5)](runs/route_5.png)

The sign-off command gives **SIGNOFF PASS** on the layout of run `route_5`,
the base revision (both modes, slow, typical and fast corners, every group),
and the project's own scan, reset, SLVT and clock-slew checks pass on it.
The design is still **not signed off as a whole**, because the project's
channel check fails: global route leaves 18 tracks of overflow in 5 of the
21 macro channels. That item stands in `signoff/pending`. The revised logic
(the late change) is not built yet.

## Targets and results

The figures come from the frozen RTL (commit fd120a5) and the flow of commit
edfb610, run `route_5` (`runs/route_5.rst`) and the whole sign-off run
recorded there, unless the row names another run. SRAM timing and power rest
on typical-only views and are estimates.

| Target | Specification | Result | Run | Met |
|---|---|---|---|---|
| core_clk setup, func, SS 0.63 V 100 C, 5% OCV | 709 ps, 20 ps uncertainty | +19.7 ps (sign-off), +13.5 ps (flow) | route_5 | yes |
| Hold, every corner | 8 ps uncertainty | +7.2 ps at FF (sign-off), +8.0 ps (flow) | route_5 | yes |
| Placed setup, func, SS | within about 35 ps | 0 ps after placement repair | route_3 | yes |
| Router violations, DRC, LVS | 0, no marker beyond stock blocks | 0, pass, pass | route_5 | yes |
| Global-route overflow in macro channels | 0 | 18 tracks in 5 of 21 channels | route_5 | no |
| Static IR drop per rail | 3% | 1.87% (13.1 mV) | route_5 | yes |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | route_5 | yes |
| Clock-path slew, every corner and mode | 60 ps (SDC) | 54.8 ps at SS (`make own-checks`) | route_5 | yes |
| Skew at port registers | sign-off limit | 17.8 ps | route_5 | yes |
| Line rate, sustained workload | 99.9% (`line_rate_pct`) | 99.948% | route_5, test=workload | yes |
| Header delivery | 11 cycles (`header_latency_cycles`) | 11 | route_5, test=latency | yes |
| Testbench runs, RTL and netlists | 12 of 12 pass | 12 of 12; netlists 24 of 24 | route_5 | yes |
| Coverage | 90% of lines and branches | 99.6% and 99.3% | route_5 | yes |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | route_5 | yes |
| Equivalence, routed netlist to RTL | proved | equivalent (sign-off equiv and rtl) | route_5 | yes |
| Scan shift through every chain | no wrong bit | 32 chains, 0 wrong bits | route_5 | yes |
| Control outputs after reset, four-state | none unknown | 13 of 13 known, RTL and netlist | route_5 | yes |
| Synthesized cells | about 82,000 | 89,537 at TRACKER_ENTRIES = 152 | route_3 | near |
| Starting utilization | 62% | 62.3% of the L (393.12 x 196.56 um) | route_3 | yes |
| SLVT share | at most 25% | 0% | route_5 | yes |
| Power | none | 220 mW on the workload | route_5 | |

## RTL freeze

The RTL was frozen at commit fd120a5, with TRACKER_ENTRIES = 152. From then
on an RTL change needs a reason from a report, a review or a failing test.
At freeze, synthesis gave 89,537 cells with 14,035 um2 of standard cells and
26,685 um2 of macros. At 62% of the L's own area this gives W = 394.9 um and
H = 197.4 um with a notch of 138.2 x 88.8 um; the floorplan draws the L on
the row grid at 393.12 x 196.56 um (bounding box 77,272 um2) with the notch's
corner at (254.88, 110.16), 62.3% of its own area.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the message protocol and the read pipeline (`make model`, outside CI) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, timing ECO, final, GDS and hand-off view scripts |
| `tools/` | everything that names the implementation tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, records and the sign-off figures (`runs/signoff.csv`) |
| `tests/` | the project's own checks and their bad inputs (`tests/cases/`) |

## Use

The build needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Yosys, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.
Make `build/` a link to a scratch folder first.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, the flow to the routed database, the early sign-off run, equivalence of the routed netlist, floorplan, macro, supply and route checks |
| `make bench` | the twelve testbench runs |
| `make gds` | synthesis to GDS, each stage rerun only when its inputs' content changes |
| `make views` | the hand-off views of each revision under build/views/: GDS, abstract LEF (obstructions over the L only, checked), Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make own-checks` | scan shift through every chain, four-state reset, SLVT share and clock-path slew on the final layout |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make model` | the protocol models (about 15 minutes) |

## Status

The RTL is frozen, and every check that the sign-off command makes passes on
the layout of route_5, the base revision's layout. What is open:

* Macro-channel overflow: 18 tracks in 5 of 21 channels (8 in the south
  row's pin channel 4), after five attempts at its cause (`runs/route_5.rst`).
  Clearing the pin channels needs them held well below the mean density, for
  which the die at 62.3% has no room.
* The late change: its RTL patch, testbench patch, gate-level patch and
  routed-database stage are being written and have not landed, so the
  revised revision has no netlist, GDS, proof or sign-off yet, and the room
  it needs on route_5 is not measured.
* Review findings F9 and F10 (`doc/design_review.rst`) belong to the late
  change and are open with it.
* Thin margins: header latency is exactly at its limit of 11 cycles, line
  rate is 99.948% of 99.9%, and hold is +7.2 ps at the fast corner.
* The testbench does not run the revised ordering, a slave that holds
  `axi_wready` until it has the address, or a drifting host_clk.
* The synthesized count is 9% above the planned 82,000 cells, because line
  rate needs 152 tracker entries with the block's own overhead.
* The hand-off Liberty views drop the exceptions with `-to` (the crossing
  maximum delays and hold false paths); the integration notes say how the
  chip times those ports.
