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

![Routed layout of kangra_hds (run route_2)](runs/route_2.png)

The design is **not signed off**. The last whole sign-off run ended
SIGNOFF FAIL, and every open item is listed in `signoff/pending`.

## Targets and results

The figures come from commit 961204a or its parent RTL, run `route_2`
(`runs/route_2.rst`) and the whole sign-off run recorded there, unless the
row names another run. SRAM timing and power rest on typical-only views and
are estimates.

| Target | Specification | Result | Run | Met |
|---|---|---|---|---|
| core_clk setup, func, SS 0.63 V 100 C, 5% OCV | 709 ps, 20 ps uncertainty | +18 ps (sign-off), +3.7 ps (flow) | sign-off, route_2 | yes |
| Hold, SS and FF | 8 ps uncertainty | +3.2 ps (sign-off), +1.9 ps at FF (flow) | sign-off, route_2 | yes |
| Placed setup, func, SS | within about 35 ps | 0 ps (after placement repair) | route_2 | yes |
| Router violations | 0 | 0 | route_2 | yes |
| Global-route overflow in macro channels | 0 | 58 tracks in 7 of 21 channels | route_2 | no |
| Static IR drop per rail | 3% | VDD 5.0%, VSS 10.6% | sign-off | no |
| Clock-pin slew, clock skew at port registers | sign-off limits | pass | sign-off | yes |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 clock-gate SE pins at 355 ps of 320 | sign-off | no |
| DRC, LVS | no marker beyond stock blocks | pass | sign-off | yes |
| Line rate, sustained workload | 99.9% (`line_rate_pct`) | 95.1% with a long frame followed by minimum frames; 100.0% without it | test=workload | no |
| Header delivery | 11 cycles (`header_latency_cycles`) | 11 | test=latency | yes |
| Testbench runs | 12 of 12 pass | 10 of 12 | `make bench` | no |
| Synthesized cells | about 82,000 | 84,086 at TRACKER_ENTRIES = 144 | route_2 | yes |
| Starting utilization | 62% | 60.8% of the L (393.1 x 196.6 um) | route_2 | near |
| SLVT share | at most 25% | no SLVT library is loaded; not counted by a script yet | route_2 | |
| Power | none | 217 mW on the workload | sign-off | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the message protocol and the read pipeline (`make model`, outside CI) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and GDS scripts |
| `tools/` | everything that names the implementation tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table and records |
| `tests/` | the project's own checks and their bad inputs (`tests/cases/`) |

## Use

The build needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts. Make
`build/` a link to a scratch folder first.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks, the flow to the routed database, the early sign-off run, equivalence of the routed netlist, floorplan, macro, supply and route checks |
| `make bench` | the twelve testbench runs |
| `make gds` | synthesis to GDS, each stage rerun only when its inputs' content changes |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make model` | the protocol models (about 15 minutes) |

## Status

RTL freeze has not been declared. The open items, each with its figure,
are in `signoff/pending`. The main ones are the line rate after a long frame
(the payload drain is store-and-forward per frame), credits returned in the
first two cycles after a core reset, the IR drop below the notch, the macro
channel overflow, the host link crossing entries, and the equivalence check,
which has ended inconclusive since the local reset copies were added.
