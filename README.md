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

![Routed layout of kangra_hds (run route_8)](runs/route_8.png)

![Spare clusters (red) on the outline and macros of run route_8](runs/route_8_spares.png)

Three configurations are delivered from one frozen base layout. The base
revision is the layout of run `route_8` (`runs/route_8.rst`): route_7's
floorplan with 80 clusters of spare cells placed at the floorplan on a grid
over every standard-cell region, outside the macro channels. The revised
logic (the late change of the poison order) is a gate-level patch placed and
routed on route_8's database by a scripted stage, run `revision_4`
(`runs/revision_4.rst`). Revision 1.3, the page-0 guard, is made on the
revised layout in metal and vias alone, from 25 of the base's spare cells,
run `metal_1` (`runs/metal_1.rst`): no cell is added, removed, resized or
moved.

Run `release_4` (`runs/release_4.rst`) built the three configurations in a
clean checkout of commit 58d1a50, bit for bit equal to the project's own
build. One `make signoff` with `--record` gave **SIGNOFF PASS** for all three
configurations, with every project check passing, and the release runs
(`signoff run --release`) of the three pass too.

## Targets and results

The figures come from the RTL and flow of commit 58d1a50: the flow's own
figures from runs `route_8`, `revision_4` and `metal_1`, the sign-off figures
from run `release_4` (`make signoff` with `--record` in a clean checkout).
SRAM timing and power rest on typical-only views and are estimates.

| Target | Specification | Base (route_8) | Revised (revision_4) | Revision 1.3 (metal_1) | Met |
|---|---|---|---|---|---|
| core_clk setup, func, SS 0.63 V 100 C, 5% OCV | 709 ps, 20 ps uncertainty; base at least +10 ps, revised at least +5 ps | +19.8 ps (sign-off), +16.8 ps (flow) | +18.7 ps (sign-off), +14.5 ps (flow) | +9.9 ps (sign-off), -6.0 ps (flow) | yes |
| Hold, every corner | 8 ps uncertainty; base at least +6 ps | +17.1 ps at FF (sign-off) | +10.9 ps at FF (sign-off) | +10.9 ps at FF (sign-off) | yes |
| Router violations, DRC, LVS | 0, no marker beyond stock blocks | 0, pass, pass | 0, pass, pass | 0, pass, pass | yes |
| Global-route overflow in macro channels | 0, and not above route_6's 8 tracks over the macros and 7 elsewhere | 0 in 21 channels, 4 over the macros, 6 elsewhere | not routed again | not routed again | yes |
| Region density at placement | 60% | at most 59.6% (column, egress output) | as base | as base | yes |
| Static IR drop per rail | 3% | 1.55% (10.8 mV) | 1.55% | 1.55% | yes |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | pass | pass | yes |
| Clock-path slew, every corner and mode | 60 ps (SDC) | 53.6 ps at SS | 53.6 ps at SS | 53.6 ps at SS | yes |
| Port registers' clock arrival | within 30 ps of the mean | 16.2 ps | 16.1 ps | 16.1 ps | yes |
| Line rate, sustained workload | 99.9% (`line_rate_pct`) | 99.948% | 99.948% | 99.948% | yes |
| Header delivery | 11 cycles (`header_latency_cycles`) | 11 | 11 | 11 | yes |
| Testbench runs on RTL | every run passes | 14 of 14 (`make bench`); sign-off 16 of 16 | `make bench-revised`; sign-off 16 of 16 | `make bench-metal` 17 of 17; sign-off 16 of 16 with the page-0 test | yes |
| Page-0 guard | fails without it, passes with it | | | passes; fails on the revised RTL and two broken guards (`make bench-metal-case`) | yes |
| Coverage and mutants | 90% lines and branches | 99.7% / 99.4%, mutants 93.3%, control 100% | 99.6% / 99.3%, mutants 93.3%, control 95% | 99.8% / 99.6%, mutants 93.3%, control 95% | yes |
| Equivalence, layout netlist | proved | equivalent to the RTL (sign-off equiv and rtl) | equivalent to the revised netlist and RTL | equivalent to the patched netlist; rtl passes with 1,283 of 84,551 points on random cycles (guard registers listed as retimed) | see status |
| Frozen start | unchanged | | macros, pins, outline, clock tree, grid | base layers, fill, ports, pins, pin order, outline, clock tree, grid | yes |
| Instances added or resized, moved | revised 300, 800; revision 1.3 0 | | 232 (211 added, 21 resized), 29 moved | 0 added, removed, resized or moved; 75 nets routed again | yes |
| Spare cells | every spare in place, ties, clock, scan | 1,440 in 80 clusters | all 1,440 untouched | 25 used, the rest untouched | yes |
| Scan shift through every chain | no wrong bit | 32 chains, 0 wrong | 32 chains, 0 wrong | 32 chains, 0 wrong | yes |
| Control outputs after reset, four-state | none unknown | 13 of 13 known | 13 of 13 known | 13 of 13 known | yes |
| SLVT share | at most 25% | 0% | 0% | 0% | yes |
| Synthesized cells | about 82,000 | 90,084 at TRACKER_ENTRIES = 152 | 90,084 plus the patch | as revised | near |
| Power | none | 218.5 mW on the workload | 218.6 mW | 218.6 mW | |

## RTL freeze

The RTL was frozen at commit fd120a5, with TRACKER_ENTRIES = 152. From then
on an RTL change needs a reason from a report, a review or a failing test.
At freeze, synthesis gave 89,537 cells with 14,035 um2 of standard cells and
26,685 um2 of macros. At 62% of the L's own area this gives W = 394.9 um and
H = 197.4 um with a notch of 138.2 x 88.8 um; the floorplan draws the L on
the row grid at 393.12 x 196.56 um (bounding box 77,272 um2) with the notch's
corner at (254.88, 110.16), 62.3% of its own area.

Revision 1.1 changed the frozen RTL twice, for reasons from the review of
release 1.0. The tracker's message search registers the poison's condition
once per group beside the credit mask (commit efb7b4d), so that the late
change alters eight group terms instead of a term in each of the 152
entries; it costs 573 cells and no cycle. The egress queue's and output
stage's functions take the state they read as arguments (commit df94072),
which synthesis had warned of. The outline was kept: the netlist of
revision 1.1 fills 62.5% of the L's own area.

Release 1.4 changed the RTL once more, for a reason from release 1.3's
sign-off power breakdown. The SRAM views drew 102.5 mW of the 218.5 mW, nearly
all of it as a fixed energy on each clock edge, while the macros are idle in
72.5% of the workload's cycles. Each of the 26 macros now has its own clock
gate in its SRAM wrapper (commit d18767e). The gates of the staging buffer
and the header store follow the macros' own enables, and those of the
fragment maps and the page-pool rings take a superset formed a cycle ahead.
The function, the outline and the testbench are unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the message protocol and the read pipeline (`make model`, outside CI) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, spare cells, power grid, scan, placement, clock tree, routing, timing ECO, late change, metal-only change, final, GDS and hand-off view scripts |
| `tools/` | everything that names the implementation tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations of the three configurations, locked limits and the list of open items |
| `runs/` | run table, records and the sign-off figures (`runs/signoff.csv`) |
| `tests/` | the project's own checks and their bad inputs (`tests/cases/`) |
| `eco/` | the late change (RTL and testbench patches, gate-level patch, its connections and design description) and, in `eco/metal/`, the same for revision 1.3 |

## Use

The build needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Yosys, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.
Make `build/` a link to a scratch folder first.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, the two bench runs beyond the sign-off list, the flow to the routed database, the early sign-off run, equivalence of the routed netlist, floorplan, channel, macro, supply and route checks, and the channel check on its own cases |
| `make bench` | the fourteen testbench runs (twelve of them are the sign-off's) |
| `make bench-revised` | every run on the revised RTL, with its own cases |
| `make bench-metal`, `make bench-metal-case` | every revised run and the page-0 test on the revision 1.3 RTL, and the page-0 test on the revised RTL and two broken guards, where it must fail |
| `make gds` | synthesis to GDS, each stage rerun only when its inputs' content changes |
| `make views` | the hand-off views of each revision under build/views/: GDS, abstract LEF (obstructions over the L only, checked), Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make own-checks` | scan shift through every chain, four-state reset, SLVT share and clock-path slew on the final layout |
| `make signoff` | the three configurations from a clean checkout to GDS, the late change and the metal-only change included, the three sign-off configurations and the project's own checks on each layout |
| `make revised-flow` | the late change on the base's final database (`flow/revision.tcl`) |
| `make metal-patch`, `make metal-flow` | the page-0 guard's gate-level patch on spare cells, found on the revised layout (`flow/metal_patch.py`), and the metal-only stage on the revised layout's final database (`flow/metal.tcl`) |
| `make spares`, `make revised-spares`, `make metal-spares`, `make spare-cases` | the spare check on each layout (every spare in place, with its ties, clock and scan links, or in the change's used list), and on its own bad cases |
| `make metal-checks` | scan shift, four-state reset, SLVT share, clock-path slew and the spare check on the metal-changed layout |
| `make spare-map` | the picture of the outline, macros and spare clusters |
| `make model` | the protocol models (about 15 minutes) |
| `make equiv-frozen-open` | proves the modules that revision 1.1 changed equal to release 1.0's with the open equivalence tools (about 25 minutes) |
| `make group-terms` | checks that the synthesized netlist keeps the message search's eight group terms as registers |
| `make cut-plan`, `make cut-table` | the planned and the routed wire counts across vertical cuts of the macro rows |
| `make channels`, `make channel-cases` | the channel check on the routed layout, and on its own cases (a widened channel between the rows must still fail) |
| `make gcell-dump` | cells, guides, tracks and power shapes of a window of a stage's database, for `flow/gcell_map.py` |
| `make bench-check-cases`, `make ring-proof`, `make ring-proof-case` | the bench's checks of the two surviving mutants' conditions on bad copies of the RTL, and the proof of the ring check for one page pool (outside CI) |

## Releases

A release is a commit on `main`. It is rebuilt by checking out that commit
and running `make signoff` (for release 1.0, `git checkout 086a674` and then
`make signoff`), with `build/` linked as above. The releases are listed
below.

| Release | Commit | Content |
|---|---|---|
| 1.0 | 086a674 | base layout of run `route_5` and revised layout of run `revision_1`, both built by `make signoff`, checked in run `release_1` |
| 1.1 | 52f643e (layouts), with the checks and records of the commits after it on `main` | base layout of run `route_6` and revised layout of run `revision_2`, both built by `make signoff`, checked in run `release_2` |
| 1.2 | 060580e (layouts), with the records of the commits after it on `main` | base layout of run `route_7` and revised layout of run `revision_3`, both built from a clean checkout, checked in run `release_3` |
| 1.3 | 58d1a50 (layouts), with the records of the commits after it on `main` | base layout with spare cells of run `route_8`, revised layout of run `revision_4` and the metal-only page-0 guard of run `metal_1`, the three built and signed off by one `make signoff` from a clean checkout, checked in run `release_4` |

Run `release_1` rebuilt both layouts of release 1.0 bit for bit from clean
checkouts of commits 688ee9d and 8b4e7fb. Run `release_2` rebuilt both
layouts of release 1.1 bit for bit from a clean checkout of commit 52f643e.
Run `release_3` built both layouts of release 1.2 from a clean checkout, bit
for bit equal to the project's own build. The commits after 060580e add
documents and records only. Run `release_4` built the three layouts of
release 1.3 from a clean checkout, bit for bit equal to the project's own
build. The commits after 58d1a50 add documents, records, CI steps and the
metal views to `make views`.

## Status

What is closed in release 1.3:

* The base carries 80 clusters of 18 spare cells (1,440 cells, 178.5 um2,
  0.9% of the standard-cell area) on a grid over every standard-cell region,
  fixed at the floorplan, tied, on scan chains and on ungated clock leaves.
  `make spares` finds every one in place on the base and revised layouts,
  and the metal change's used list on revision 1.3; `make spare-cases` shows
  that it fails on moved, resized, removed, rewired, wrongly clocked and
  unchained spares.
* The new base closes as route_7 did: no overflow in the 21 macro channels,
  4 tracks over the macros and 6 elsewhere (route_6 had 8 and 7), every
  region at or under 60%, clock-path slew 53.6 ps, port register skew
  16.2 ps, setup +19.8 ps and hold +17.1 ps at sign-off.
* The late change uses no spare and stays within its limits (232 added or
  resized, 29 moved). Release 1.2's revised setup gap was traced to
  sign-off's extraction of a long port wire and its port reference register
  (`runs/revision_4.rst`); the stage keeps 11 ps of setup, and the revised
  layout reads +18.7 ps at sign-off.
* Revision 1.3 reserves page ID 0. Its testbench cases fail on the revised
  RTL and pass on the guard, in `make bench-metal` and CI. The guard is
  made in metal alone from 25 spares in eight clusters: sign-off's frozen
  check finds no cell added, removed, resized or moved and the base layers
  and fill unchanged, and its changed paths read +9.9 ps of setup.
* The specification gives sign-off's power breakdown in place of the early
  estimate: the logic estimate was close (56.8 mW against 65 to 80 mW), the
  SRAM part was not (161.7 mW against 59.2 mW), because the SRAM views' own
  access power comes on top of the specified figures.

What is open:

* Revision 1.3's rtl check rests on random cycles for 1,283 of 84,551
  compare points: the guard's flags and drop register are spare flops under
  their base names, which the check cannot pair with the RTL's registers by
  name, so they are listed as retimed. The sign-off equiv check proves the
  layout equal to the patched netlist, and the page-0 testbench cases pass
  on the RTL; no equivalence-checker proof of the metal-changed layout
  against its RTL was run.
* Revision 1.3's setup in the flow's own timing is -6.0 ps (+9.9 ps at
  sign-off): the flow's extraction reads the changed wires slower than
  sign-off. The hand-off Liberty views of revision 1.3 carry the flow's
  timing.
* Cells in the macro channels are up to 84 um from a spare cluster (24,461
  of 142,734 cells beyond 30 um), because clusters may not stand there; a
  change inside a channel needs longer wires.
* The spare mix was sized before the guard was built: the guard took ten of
  the 160 AND4 gates and almost none of the OR4 gates, and AND4 gates set
  how many clusters it spread over.
* The fifth small pin channel is placed at 65.5% density, above the 60%
  limit of the other pin channels (`runs/route_7.rst`, section 6).
* The two mutant checks run in `make bench` and `make bench-revised`, not in
  sign-off's bench, which may not reach inside the design; the mutants
  still survive there (28 of 30).
* The equivalence checker has no proof of the revision 1.1 RTL against the
  frozen RTL of release 1.0, nor of the revised layout against the revised
  RTL; the open equivalence tools and the sign-off checks stand in.
* The routed ECO adds 4,814 delay cells to keep 14 ps of hold after
  extraction, after the global route that the channel check reads.
* The layout is sensitive to small changes: forms of one attempt moved the
  global route's overflow by up to 18 tracks (`runs/route_7.rst`), and a
  margin at the global route put 3 tracks back into the channel between the
  rows (`runs/route_8.rst`).
* The synthesized count is 10% above the planned 82,000 cells, because line
  rate needs 152 tracker entries with the block's own overhead.
* The hand-off Liberty views drop the exceptions with `-to` (the crossing
  maximum delays and hold false paths); the integration notes say how the
  chip times those ports.
* `make views` at the release commit builds the base and revised views
  only; the metal views need `make views-metal` there (fixed on `main`
  after the release commit).
