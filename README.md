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

![Routed layout of kangra_hds (run route_10)](runs/route_10.png)

![Spare clusters (red) on the outline and macros of run route_8](runs/route_8_spares.png)

Three configurations are delivered from one frozen base layout. Release 1.4
is a new set of base layers for the same three configurations, with a clock
gate on each SRAM macro and hold repaired by cause, to cut power and
standard-cell area. Its base revision is the layout of run `route_10`
(`runs/route_10.rst`): route_8's floorplan and spare clusters, the SRAM
clock gates beside their macros' clock pins, scan chains stitched again by
clock leaf after the tree, hold margins by class of endpoint, and routed
stages that read sign-off's own extraction. The revised logic (the late
change of the poison order) is a gate-level patch placed and routed on
route_10's database by a scripted stage, run `revision_5`
(`runs/revision_5.rst`). Revision 1.3, the page-0 guard, is made on the
revised layout in metal and vias alone, from 29 of the base's spare cells,
run `metal_2` (`runs/metal_2.rst`): no cell is added, removed, resized or
moved.

The project's own build of release 1.4 was signed off by one `make signoff`
with `--record` (run `route_10`, `revision_5` and `metal_2`): **SIGNOFF PASS** for all three configurations (base 28 checks, revised 29, revision 1.3 29), with every project check passing but the channel check, whose 1 track of overflow in one macro channel is listed in `signoff/pending`. The
clean-checkout run and the release runs (`signoff run --release`) of
release 1.4 are not made yet. Release 1.3 (commit 58d1a50) stays buildable
from its commit and was checked in run `release_4`.

## Targets and results

The figures come from the RTL and flow of commit 63d4a31: the flow's own
figures from runs `route_10`, `revision_5` and `metal_2`, the sign-off
figures from the project's own build signed off by `make signoff` with
`--record`. SRAM timing and power rest on typical-only views and are
estimates. Release 1.3's figures are in `runs/release_4.rst`.

| Target | Specification | Base (route_10) | Revised (revision_5) | Revision 1.3 (metal_2) | Met |
|---|---|---|---|---|---|
| core_clk setup, func, SS 0.63 V 100 C, 5% OCV | 709 ps, 20 ps uncertainty; base at least +10 ps, revised at least +5 ps | +17.7 ps (sign-off), +19.0 ps (flow) | +19.6 ps (sign-off), +19.6 ps (flow) | +19.7 ps (sign-off), +19.6 ps (flow); guard paths +25.1 ps | yes |
| Hold, every corner | 8 ps uncertainty; base at least +6 ps | +11.7 ps at FF (sign-off) | +11.7 ps at FF (sign-off) | +11.7 ps at FF (sign-off) | yes |
| Power on the workload | at most 185 mW (goal) | 146.93 mW (218.49 in release 1.3) | 147.02 mW | 147.03 mW | yes |
| Standard-cell area | at most 19,000 um2 (goal) | 18,066 um2 (19,968 in release 1.3) | 18,089 um2 | 18,089 um2 | yes |
| Scan-link hold cells | at most a quarter of release 1.3's 18,559 (4,640) | 1,396 (route_8: 30,371 over all stages) | | | yes |
| Router violations, DRC, LVS | 0, no marker beyond stock blocks | 0, pass, pass | 0, pass, pass | 0, pass, pass | yes |
| Global-route overflow at the routing stage | 0 in the 21 macro channels, at most 8 tracks over the macros and 7 elsewhere | 1 track in 1 of 21 channels, 1 over the macros, 4 elsewhere | not routed again | not routed again | no, listed in `signoff/pending` |
| Region density at placement | 60% | at most 59.5% (column, egress output); fifth small pin channel 66.2% | as base | as base | regions yes |
| Static IR drop per rail | 3% of 0.63 V (18.9 mV) | 1.14% of 0.63 V (7.2 mV) | 1.14% of 0.63 V (7.2 mV) | 1.14% of 0.63 V (7.2 mV) | yes |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | pass | pass | yes |
| Clock-path slew, every corner and mode | 60 ps (SDC) | 53.2 ps at SS | 53.2 ps at SS (as base) | 53.2 ps at SS (metal checks) | yes |
| Port registers' clock arrival | within 30 ps of the mean | 19.7 ps | 19.8 ps | 19.9 ps | yes |
| Line rate, sustained workload | 99.9% (`line_rate_pct`) | 99.948% | 99.948% | 99.948% | yes |
| Header delivery | 11 cycles (`header_latency_cycles`) | 11 | 11 | 11 | yes |
| Testbench runs on RTL | every run passes | 14 of 14 (`make bench`); sign-off 16 of 16 | `make bench-revised`; sign-off 16 of 16 | `make bench-metal` 17 of 17; sign-off 16 of 16 with the page-0 test | yes |
| SRAM clock gates | closed only in idle cycles; exact gates open only in access cycles | `make bench-gates` 14 of 14; fails on three bad copies (`make bench-gates-case`); gates closed in 72.0% of macro cycles on the workload | | | yes |
| Page-0 guard | fails without it, passes with it | | | passes; fails on the revised RTL and two broken guards (`make bench-metal-case`) | yes |
| Coverage and mutants | 90% lines and branches | 99.7% / 99.4%, mutants 93.3%, control 100% | 99.6% / 99.3%, mutants 93.3%, control 100% | 99.8% / 99.6%, mutants 93.3%, control 100% | yes |
| Equivalence, layout netlist | proved | equivalent to the RTL (sign-off equiv and rtl) | equivalent to the revised netlist and RTL | equivalent to the patched netlist; rtl passes with 1,300 of 84,655 points on random cycles (guard registers listed as retimed); the equivalence checker's proof against the RTL with a register map ends undecided (`make equiv-metal`) | see status |
| Frozen start | unchanged | | macros, pins, outline, clock tree, grid | base layers, fill, ports, pins, pin order, outline, clock tree, grid | yes |
| Instances added or resized, moved | revised 300, 800; revision 1.3 0 | | 147 (146 added, 1 resized), 9 moved | 0 added, removed, resized or moved; 72 nets routed again | yes |
| Spare cells | every spare in place, ties, clock, scan | 1,440 in 80 clusters | all 1,440 untouched | 29 used, with the tie cells of two clusters (31 in the used list), the rest untouched | yes |
| Scan shift through every chain | no wrong bit | 32 chains, 0 wrong | 32 chains, 0 wrong | 32 chains, 0 wrong | yes |
| Control outputs after reset, four-state | none unknown | 13 of 13 known | 13 of 13 known | 13 of 13 known | yes |
| SLVT share | at most 25% | 0% | 0% | 0% | yes |
| Synthesized cells | about 82,000 | 90,095 at TRACKER_ENTRIES = 152 | 90,095 plus the patch | as revised | near |

## RTL freeze

The RTL was frozen at commit fd120a5, with TRACKER_ENTRIES = 152. From then
on an RTL change needs a reason from a report, a review or a failing test.
At freeze, synthesis gave 89,537 cells with 14,035 um2 of standard cells and
26,685 um2 of macros. At 62% of the L's own area this gives W = 394.9 um and
H = 197.4 um with a notch of 138.2 x 88.8 um; the floorplan draws the L on
the row grid at 393.12 x 196.56 um (bounding box 77,272 um2) with the notch's
corner at (254.88, 108.00), a notch of 138.24 x 88.56 um, 62.6% of its own
area.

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
| `make bench-gates`, `make bench-gates-case` | every run with the SRAM clock gate checks bound in, with the table of access and open cycles per macro, and the workload run on three bad copies of the RTL, where the checks must fail |
| `make equiv-metal`, `make equiv-metal-cases` | the equivalence checker's proof of the revision 1.3 layout against its RTL, with the guard's registers paired to their spare flops, and its bad input (outside CI; the proof ends undecided today) |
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
| 1.4 | not released yet | base layout with gated SRAM clocks of run `route_10`, revised layout of run `revision_5` and the metal-only page-0 guard of run `metal_2`, signed off by one `make signoff` on the project's own build; the clean-checkout run and the release runs are still to be made |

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

What is closed on the way to release 1.4 (project's own build):

* Power on the workload is 146.93 mW on the base (218.49 mW in release 1.3)
  and standard-cell area 18,066 um2 (19,968 um2), within the locked goals of
  185 mW and 19,000 um2. Each of the 26 SRAM macros has its own clock gate
  beside its clock pin, with one buffer to the pin (slew at most 27.4 ps);
  the SRAM views fell from 102.45 to about 31 mW. The bound gate checks pass
  on every testbench run and fail on three bad copies of the RTL. The ring
  gates take a superset formed a cycle ahead that the page-0 guard does not
  reach: on the metal layout no timing path runs from a spare flop to a ring
  gate's enable pin, whose slack is 438 to 491 ps.
* Hold is repaired by cause. The scan chains are stitched again by clock
  leaf after the tree (links across leaves 16,193 before, 2,933 after), the
  routing stage repairs only the SRAM pins, and the routed stages read
  OpenROAD's extraction of the routed DEF, which equals sign-off's; the
  router's own extraction read 9% more wire capacitance. Hold cells fell
  from 40,445 (2,488 um2) to 7,213 (489.5 um2), 1,396 of them on scan links
  (`runs/route_10.rst`).
* Revision 1.3's metal stage now reads sign-off's timing: release 1.3's
  -6.0 ps against +9.9 ps on the pool path was 15.9 ps of the router's
  extraction (`runs/metal_2.rst`), and the hand-off views of all three
  configurations carry that extraction. `make views` builds the three.
* The late change takes 146 added and 1 resized cells and moves 9, with no
  spare; the page-0 guard is made again from 29 spares in eight clusters
  with no cell added, removed, resized or moved.
* The specification gives the power plan, the hold plan and the area budget
  (section "Power and area recovery"), and the design review rows P1 to P4.

What is open:

* Release 1.4 is not released: its clean-checkout `make signoff`, the
  comparison with this README and the release runs (`signoff run
  --release`) of the three configurations are still to be made.
* The routing stage's global route leaves 1 track of overflow in one of the
  21 macro channels (one gcell at the macro edge of staging slice 1's pin
  channel), listed in `signoff/pending`. Forms of the same flow reached 0
  tracks, and the layout moves by a few tracks with small changes
  (`runs/route_10.rst`).
* Revision 1.3's rtl check rests on random cycles for the compare points
  behind the guard's flags and drop register, which are spare flops under
  their base names and stay listed as retimed. `make equiv-metal` pairs them
  with their RTL registers by a map from the used spares, but the
  equivalence checker's proof ends without an answer, as the revised
  layout's proof does; the target fails and is outside CI.
* On revision 1.3's guard flag path the metal stage reads +25.1 ps and
  sign-off +32.6 ps, 7.5 ps apart on the same extraction; the gap is not
  traced (the pool path agrees, `runs/metal_2.rst`).
* The SRAM clock pins arrive up to 28 ps after the mean of the register
  clock pins at SS (balanced within the tree's 40 ps bound, not to the
  register mean).
* The fragment maps' gates open about 6% of cycles more than their access
  needs, since the superset leaves out the message grant for timing.
* The base keeps 135 ps of setup on the FIFO head paths and 125 ps on the
  paths from post valid for the page-0 guard, which its metal change needs.
* Cells in the macro channels are up to 83.6 um from a spare cluster (18,198
  of 109,962 cells beyond 30 um on route_10), because clusters may not stand
  there; a change inside a channel needs longer wires.
* The spare mix was sized before the guard was built: the guard took few of
  the 160 AND4 gates and almost none of the OR4 gates.
* The fifth small pin channel is placed at 66.2% density (65.5% in route_8),
  above the 60% limit of the other pin channels: the fragment maps' word
  registers stand beside their pins there (`runs/route_7.rst`, section 6).
* The two mutant checks run in `make bench` and `make bench-revised`, not in
  sign-off's bench, which may not reach inside the design; the mutants
  still survive there (28 of 30).
* The equivalence checker has no proof of the revision 1.1 RTL against the
  frozen RTL of release 1.0, nor of the revised layout against the revised
  RTL; the open equivalence tools and the sign-off checks stand in.
* The routed ECO adds 2,929 hold cells after the global route that the
  channel check reads (192 at SRAM pins, 1,905 on register paths, 832 on
  scan links).
* The synthesized count is 10% above the planned 82,000 cells, because line
  rate needs 152 tracker entries with the block's own overhead.
* The hand-off Liberty views drop the exceptions with `-to` (the crossing
  maximum delays and hold false paths); the integration notes say how the
  chip times those ports.
* `make views` at release 1.3's commit builds the base and revised views
  only; the metal views need `make views-metal` there.
