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

![Routed layout of kangra_hds (run route_13)](runs/route_13.png)

![Spare clusters (red) on the outline and macros of run route_8](runs/route_8_spares.png)

Three configurations are delivered from one frozen base layout. Release 1.4
is a new set of base layers for the same three configurations, with a clock
gate on each SRAM macro and hold repaired by cause, to cut power and
standard-cell area. Its base revision is now the layout of run `route_13`
(`runs/route_13.rst`): route_12's flow on the RTL whose egress output
buffer holds four messages and grants a configuration response ahead of a
completion, with the first north pin channel held to 50% below its top end.
Route_12 (`runs/route_12.rst`) brought the configuration responses toward
the egress at one per cycle, the north pin channels' top ends at 30%, so
that no macro channel overflows, and a routed ECO step that buffers a clock
pin near the clock-path slew limit. Route_11 (`runs/route_11.rst`) brought
the staging drain's held-line register and the notch's corner at (254.88,
108.00), so that the notch is 0.352 *W* by 0.451 *H*, and route_10
(`runs/route_10.rst`) route_8's floorplan and spare clusters, the SRAM clock
gates beside their macros' clock pins, scan chains stitched again by clock
leaf after the tree, hold margins by class of endpoint, and routed stages
that read sign-off's own extraction. The revised logic (the late change of
the poison order) is a gate-level patch placed and routed on route_13's
database by a scripted stage, run `revision_8` (`runs/revision_8.rst`).
Revision 1.3, the page-0 guard, is made on the revised layout in metal and
vias alone, from 28 of the base's spare cells and one of its tie cells, run
`metal_5` (`runs/metal_5.rst`): no cell is added, removed, resized or
moved.

The project's own build was signed off with `--record` in one `make signoff` at commit 2009a9f (runs `route_13`, `revision_8` and `metal_5`): **SIGNOFF PASS** for all three configurations, the base (28 checks), the revised logic (29) and revision 1.3 (29), with every project check passing, the channel check among them. The base's overflow outside the macros and their channels and its region densities at placement miss the project's figures and are listed in `signoff/pending`. Every ECO and metal-change script in the tree runs in that build; the routed ECO's clock-slew step found no clock pin to buffer on route_13. The clean-checkout run and the release runs (`signoff run --release`) of release 1.4 are not made yet. Release 1.3 (commit 58d1a50) stays buildable from its commit and was checked in run `release_4`.

## Targets and results

The figures come from the RTL and flow of commit 2009a9f: the flow's own
figures from runs `route_13`, `revision_8` and `metal_5`, the sign-off
figures from the project's own build signed off by one `make signoff` with
`--record`, the testbench figures from `make bench`, `make bench-revised`
and `make bench-metal` on the same RTL. SRAM timing and power rest on
typical-only views and are estimates. Release 1.3's figures are in
`runs/release_4.rst`.

| Target | Specification | Base (route_13) | Revised (revision_8) | Revision 1.3 (metal_5) | Met |
|---|---|---|---|---|---|
| core_clk setup, func, SS 0.63 V 100 C, 5% OCV | 709 ps, 20 ps uncertainty; base at least +10 ps, revised at least +5 ps | +29.0 ps (sign-off), +28.8 ps (flow) | +25.9 ps (sign-off), +24.1 ps (flow) | +25.6 ps (sign-off), +24.1 ps (flow); guard nets +41.4 ps (stage) | yes |
| Hold, every corner | 8 ps uncertainty; base at least +6 ps | +11.1 ps at FF (sign-off) | +10.3 ps at FF (sign-off) | +10.3 ps at FF (sign-off) | yes |
| Power on the workload | at most 185 mW (goal) | 149.87 mW (route_12: 150.81) | 149.96 mW | 149.97 mW | yes |
| Standard-cell area | at most 19,000 um2 (goal) | 18,718 um2 (route_12: 18,638) | 18,742 um2 | 18,742 um2 | yes |
| Scan-link hold cells | at most a quarter of release 1.3's 18,559 (4,640) | 1,284 (route_12: 1,197) | | | yes |
| Router violations, DRC, LVS | 0, no marker beyond stock blocks | 0, pass, pass | 0, pass, pass | 0, pass, pass | yes |
| Global-route overflow at the routing stage | 0 in the 21 macro channels, at most 8 tracks over the macros and 7 elsewhere | 0 in the 21 channels, 2 over the macros, 20 elsewhere (route_12: 0, 18, 34) | not routed again | not routed again | channels and over the macros yes; elsewhere no, listed in `signoff/pending` |
| Region density at placement | 60% | column 63.5%, below the notch 62.1%, the rest at most 59.1%; first and fifth small pin channels 60.2% and 64.9% | as base | as base | no, listed in `signoff/pending` |
| Outline | a 2:1 rectangle less a north-east notch of at least 0.35 W by 0.45 H | 393.12 x 196.56 um, notch 138.24 x 88.56 um (0.352 W by 0.451 H); `make floorplan-cases` fails on a notch one step short | as base | as base | yes |
| Static IR drop per rail | 3% of 0.63 V (18.9 mV) | 1.11% of 0.63 V (7.0 mV) | 1.11% of 0.63 V (7.0 mV) | 1.11% of 0.63 V (7.0 mV) | yes |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | pass | pass | yes |
| Clock-path slew, every corner and mode | 60 ps (SDC) | 54.0 ps at SS | 54.0 ps at SS | 54.0 ps at SS (metal checks) | yes |
| Port registers' clock arrival | within 30 ps of the mean | 19.7 ps | 19.6 ps | 19.6 ps | yes |
| Line rate | 99.9% (`line_rate_pct`) | 99.951% (workload), 100.000% (mix_minimum: 900 mixed frames, then 400 minimum frames), 100.000% and 100.000% (config_mix: configuration packets at 50% and 70% of the packets among minimum frames), 100.000% (config_burst: four writes of the whole queue table, each after 600 minimum frames; 96.107% before the mend), 100.000% (config_runs: runs of minimum frames and of configuration packets in turn; 87.535% before the mend) | 99.951% (workload), 100.000% (mix_minimum), 100.000% and 100.000% (config_mix), 100.000% (config_burst), 100.000% (config_runs) | 99.951% (workload), 100.000% (mix_minimum), 100.000% and 100.000% (config_mix), 100.000% (config_burst), 100.000% (config_runs) | yes |
| Header delivery | 11 cycles (`header_latency_cycles`) | 11 | 11 | 11 | yes |
| Design assertions on slow write data | none fails | `make bench` slow_w (axi_wready in 10% of cycles) and full_ring (512 lines in the ring) pass | both pass in `make bench-revised` | both pass in `make bench-metal` | yes |
| Testbench runs on RTL | every run passes | 20 of 20 (`make bench`); sign-off 16 of 16 | 22 of 22 (`make bench-revised`); sign-off 16 of 16 | 23 of 23 (`make bench-metal`); sign-off 16 of 16 with the page-0 test | yes |
| SRAM clock gates | closed only in idle cycles; exact gates open only in access cycles | `make bench-gates` on workload, headers and pool; fails on three bad copies (`make bench-gates-case`) | | | yes |
| Page-0 guard | fails without it, passes with it | | | passes; fails on the revised RTL and two broken guards (`make bench-metal-case`) | yes |
| Coverage and mutants | 90% lines and branches | 99.6% / 99.3%, mutants 93.3%, control 100% | 99.8% / 99.6%, mutants 93.3%, control 100% | 99.8% / 99.6%, mutants 93.3%, control 100% | yes |
| Equivalence, layout netlist | proved | equivalent to the RTL (sign-off equiv and rtl) | equivalent to the revised netlist and RTL | equivalent to the patched netlist; rtl passes with the guard registers listed as retimed | see status |
| Frozen start | unchanged | | macros, pins, outline, clock tree, grid | base layers, fill, ports, pins, pin order, outline, clock tree, grid | yes |
| Instances added or resized, moved | revised 300, 800; revision 1.3 0 | | 157 (152 added, 5 resized), 30 moved | 0 added, removed, resized or moved; 72 nets routed again | yes |
| Spare cells | every spare in place, ties, clock, scan | 1,404 in 78 clusters | all 1,404 untouched | 28 used with the tie cell of cluster 63 (29 in the used list), the rest untouched | yes |
| Scan shift through every chain | no wrong bit | 32 chains, 0 wrong | 32 chains, 0 wrong | 32 chains, 0 wrong | yes |
| Control outputs after reset, four-state | none unknown | 13 of 13 known | 13 of 13 known | 13 of 13 known | yes |
| SLVT share | at most 25% | 0% | 0% | 0% | yes |
| Synthesized cells | about 82,000 | 92,343 at TRACKER_ENTRIES = 152 | 92,343 plus the patch | as revised | near |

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

The RTL changed again after release 1.4's layouts, for reasons from failing
tests (`runs/route_11.rst`). The staging drain issued one line per cycle,
the rate at which lines arrive, and lost every bank it shared with an
ingress write, so it fell behind over a long mix of sizes and minimum
frames behind the mix filled its frame list (test=mix_minimum read 99.363%).
The drain now keeps the bank it reads, and the arriving line waits in a
held-line register of 512 flops (commit 7ae06e8). The drain's range check
formed a 9-bit distance that reads 0 when the ring holds exactly 512 lines,
which test=slow_w and test=full_ring reached; it now checks the read line
against the free and write pointers. The outline's notch corner moved from
y 110.16 um to y 108.00 um, so that the notch is at least 0.45 *H* (commit
ca72fa7).

The RTL changed once more, for a reason from a failing test
(`runs/route_12.rst`). A configuration response moved from the ingress
response queue to the egress at most once every two cycles, the densest
packet rate, so a cycle in which the egress held a response back was never
made up and the queue's room ran out (test=config_mix read 99.453% with
configuration packets at half of the packets and 98.914% at 70%). The
ingress head register now refills in the cycle in which the egress takes
it, and the egress holds two responses behind a registered ready (commit
08a0ee3).

The RTL changed again, for a reason from two failing tests
(`runs/route_13.rst`). A completion leaves only once its frame's write
responses are in, so when configuration packets follow minimum frames the
frames' completions and the packets' responses each come at one per two
cycles, and the egress must grant a message in every cycle. Its output
buffer's three places allowed three grants in four cycles, shared in turns
by completions and responses, and the ingress response queue lowered
`mac_rx_tready` (test=config_burst read 96.107%, test=config_runs 87.535%).
The buffer now has four places, and a response is granted ahead of a
completion (commit 66b0eb6).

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
| `make ci` | the test command: function checks with coverage and mutants, the bench runs beyond the sign-off list, the flow to the routed database, the early sign-off run, equivalence of the routed netlist, floorplan, channel, macro, supply and route checks, and the channel and outline checks on their own cases |
| `make bench` | the twenty testbench runs (twelve of them are the sign-off's) |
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
| `make check`, `make floorplan-cases` | the floorplan check on the placed layout, and its outline check on a notch one grid step short, which must fail |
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
| 1.4 | not released yet | base layout with gated SRAM clocks, the held-line register, the full notch and the four-place message buffer of run `route_13`, revised layout of run `revision_8` and the metal-only page-0 guard of run `metal_5`, signed off on the project's own build by one `make signoff` at commit 2009a9f; the clean-checkout run and the release runs are still to be made (route_10, route_11 and route_12 with their revisions were its earlier layouts, signed off at commits 63d4a31, 7d27e9c and d695e60) |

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

* Configuration packets keep line rate at any share, in bursts after
  minimum frames and in runs alternating with them: test=config_burst
  (four writes of the whole queue table, each after 600 minimum frames) and
  test=config_runs (eight runs each of 150 to 400 minimum frames and of
  configuration packets, in turn) read 100.000%, where the RTL before the
  mend read 96.107% and 87.535%, and test=config_mix reads 100.000% at 50%
  and 70% of the packets on seeds 19 to 26 (`runs/route_13.rst`).
* Line rate holds after a long mix of sizes: test=mix_minimum reads
  100.000%, and the workload run 99.951%.
* The routing stage's global route leaves no overflow in the 21 macro
  channels and 2 tracks over the macros (limit 8; route_12: 18).
* The clock-path slew stays at or under 54.0 ps on every tree pin, and the
  routed ECO stage gives a clock pin within 3 ps of the 60 ps limit its own
  buffer or a stronger driver (none on route_13).
* No design assertion fails on slow write data: test=slow_w and
  test=full_ring pass.
* The notch is 138.24 x 88.56 um (0.352 *W* by 0.451 *H*), and the floorplan
  check fails a notch one grid step short (`make floorplan-cases`).
* Power on the workload is 149.87 mW on the base (218.49 mW in release
  1.3) and standard-cell area 18,718 um2 (19,968 um2), within the locked
  goals of 185 mW and 19,000 um2. Each of the 26 SRAM macros has its own
  clock gate beside its clock pin, with one buffer to the pin.
* Hold is repaired by cause: scan chains stitched again by clock leaf after
  the tree, the routing stage repairing only the SRAM pins, and routed stages
  that read OpenROAD's extraction of the routed DEF, which equals
  sign-off's. The base carries 10,472 hold cells, 1,284 of them on scan
  links (`runs/route_13.rst`, table 2).
* The late change takes 152 added and 5 resized cells and moves 30, with no
  spare, at +24.1 ps in the stage; the page-0 guard is made again from 28
  spares in nine clusters and one tie cell, with no cell added, removed,
  resized or moved.
* The SRAM clock pins arrive at most 22.2 ps after the mean of the
  register clock pins at SS (route_12: 41.2 ps).
* `make views` writes the hand-off views of all three layouts on this
  build, each corner's timing view in a session of its own, and the notch
  check passes on each abstract.

What is open:

* Release 1.4 is not released: its clean-checkout `make signoff`, the
  comparison with this README and the release runs (`signoff run
  --release`) of the three configurations are still to be made.
* The routing stage's global route leaves 20 tracks of overflow outside the
  macros and their channels (limit 7). 16 of them lie beside two M5 straps
  below the notch, whose via stacks take M2 and M4 tracks where the
  tracker's wires to the egress cross (`runs/route_13.rst`, section 2);
  listed in `signoff/pending`.
* At placement the column (63.5%) and the region below the notch (62.1%)
  stand over the plan's 60% density, since the north pin channels, held
  lower so that the macro channels carry no overflow, give up their cells
  there; holding the first north pin channel at 45% left the open logic
  without rows. The first and fifth small pin channels stand at 60.2% and
  64.9%. Listed in `signoff/pending`.
* The four stages that still run at the arrival rate for frames of 128
  bytes or less (the egress descriptor slot, the header-store halves, the
  fragment-map banks and the burst plan) were checked by a bench probe
  outside the repository, not by a committed test.
* The credit test now lets traffic settle after its core reset before it
  counts the credit balance: a frame offered across the reset took a credit
  for its completion after the count, which stopped seeds 22, 23 and 26 of
  the RTL before the drain change and seed 7 after it.
* The routed ECO adds 3,822 hold cells after the global route that the
  channel check reads (2,791 on register paths, 810 on scan links), whose
  cause is not traced.
* Revision 1.3's rtl check rests on random cycles for the compare points
  behind the guard's flags and drop register, which are spare flops under
  their base names and stay listed as retimed. `make equiv-metal` (not run
  on this build) ended undecided on route_10's layout.
* The fragment maps' gates open about 6% of cycles more than their access
  needs, since the superset leaves out the message grant for timing.
* The base keeps setup on the FIFO head paths and the paths from post valid
  for the page-0 guard, which its metal change needs; on metal_5 the guard's
  nets keep +41.4 ps in the stage.
* Cells in the macro channels can be far from a spare cluster, because
  clusters may not stand there; a change inside a channel needs longer
  wires.
* The spare mix was sized before the guard was built: the guard took few of
  the 160 AND4 gates and one of the OR4 gates.
* The two mutant checks run in `make bench` and `make bench-revised`, not in
  sign-off's bench, which may not reach inside the design.
* The equivalence checker has no proof of the revision 1.1 RTL against the
  frozen RTL of release 1.0, nor of the revised layout against the revised
  RTL; the open equivalence tools and the sign-off checks stand in.
* The synthesized count is 13% above the planned 82,000 cells, because line
  rate needs 152 tracker entries with the block's own overhead.
* The hand-off Liberty views drop the exceptions with `-to` (the crossing
  maximum delays and hold false paths); the integration notes say how the
  chip times those ports.
* `make views` at release 1.3's commit builds the base and revised views
  only; the metal views need `make views-metal` there.
* The testbench's line-rate setup of the workload run repeats that of the
  other line-rate runs, which share one task; the workload run is kept as
  it was run for sign-off.
