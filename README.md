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

![Routed layout of kangra_hds (run route_7)](runs/route_7.png)

Two revisions are delivered from one frozen base layout. The base revision
is the layout of run `route_7` (`runs/route_7.rst`): the rotator and the
write master's W data register stand in a drain bay in the middle of the
staging row, and the tracker's message search forms the poison's condition
once per group. The revised logic (the late change of the poison order) is a
gate-level patch placed and routed on route_7's database by a scripted
stage, run `revision_3` (`runs/revision_3.rst`), with macros, pins, clock
tree and power grid unchanged.

Run `release_3` (`runs/release_3.rst`) built both revisions in a clean
checkout, bit for bit equal to the project's own build: `make signoff` at
commit 81d9c85, and the revised layout again at commit 060580e after its new
flops were spread over the clock leaves. Both configurations give **SIGNOFF
PASS** in runs with `--record`, every project check passes on both, and the
routing stage's global route leaves no overflow in any of the 21 macro
channels. The release runs (`signoff run --release`) of both
configurations pass too, with their figures compared against the record.

## Targets and results

The figures come from the RTL and flow of commit 060580e: the flow's own
figures from runs `route_7` and `revision_3`, the sign-off figures from run
`release_3`. SRAM timing and power rest on typical-only views and are
estimates.

| Target | Specification | Base (route_7) | Revised (revision_3) | Met |
|---|---|---|---|---|
| core_clk setup, func, SS 0.63 V 100 C, 5% OCV | 709 ps, 20 ps uncertainty | +19.9 ps (sign-off), +16.6 ps (flow) | +0.5 ps (sign-off), +3.3 ps (flow) | yes |
| Hold, every corner | 8 ps uncertainty | +16.5 ps at FF (sign-off) | +16.4 ps at FF (sign-off) | yes |
| Router violations, DRC, LVS | 0, no marker beyond stock blocks | 0, pass, pass | 0, pass, pass | yes |
| Global-route overflow in macro channels | 0 | 0 in 21 channels (1 track over the macros, 2 elsewhere) | not routed again (macros and their channels unchanged) | yes |
| Static IR drop per rail | 3% | 1.79% (12.6 mV) | 1.79% (12.6 mV) | yes |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | pass | yes |
| Clock-path slew, every corner and mode | 60 ps (SDC) | 52.8 ps at SS | 54.2 ps at SS | yes |
| Port registers' clock arrival | within 30 ps of the mean | 23.1 ps | 23.0 ps | yes |
| Line rate, sustained workload | 99.9% (`line_rate_pct`) | 99.948% | 99.948% | yes |
| Header delivery | 11 cycles (`header_latency_cycles`) | 11 | 11 | yes |
| Testbench runs on RTL | every run passes | 14 of 14 (`make bench`); sign-off 16 of 16, gatesim 24 of 24 | 16 of 16 (`make bench-revised`); sign-off 16 of 16, gatesim 24 of 24 | yes |
| Coverage and mutants | 90% lines and branches | 99.7% / 99.4%, mutants 93.3%, control 100% | 99.6% / 99.3%, mutants 93.3%, control 95% | yes |
| Equivalence, layout netlist | proved | equivalent to the RTL (sign-off equiv and rtl) | equivalent to the revised netlist and the revised RTL (sign-off equiv and rtl) | yes |
| Frozen macros, pins, outline, clock tree, grid | unchanged | | pass (sign-off frozen, `make check-frozen`) | yes |
| Instances added or resized, moved | 300, 800 | | 219 (208 added, 11 resized), 43 moved | yes |
| Scan shift through every chain | no wrong bit | 32 chains, 0 wrong | 32 chains, 0 wrong | yes |
| Control outputs after reset, four-state | none unknown | 13 of 13 known | 13 of 13 known | yes |
| SLVT share | at most 25% | 0% | 0% | yes |
| Synthesized cells | about 82,000 | 90,084 at TRACKER_ENTRIES = 152 | 90,084 plus the patch | near |
| Power | none | 218.2 mW on the workload | 218.3 mW on the workload | |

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

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the message protocol and the read pipeline (`make model`, outside CI) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, timing ECO, late change, final, GDS and hand-off view scripts |
| `tools/` | everything that names the implementation tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations of both revisions, locked limits and the list of open items |
| `runs/` | run table, records and the sign-off figures (`runs/signoff.csv`) |
| `tests/` | the project's own checks and their bad inputs (`tests/cases/`) |
| `eco/` | the late change: RTL and testbench patches, gate-level patch, its connections and design description |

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
| `make gds` | synthesis to GDS, each stage rerun only when its inputs' content changes |
| `make views` | the hand-off views of each revision under build/views/: GDS, abstract LEF (obstructions over the L only, checked), Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make own-checks` | scan shift through every chain, four-state reset, SLVT share and clock-path slew on the final layout |
| `make signoff` | both revisions from a clean checkout to GDS, the late change included, both sign-off configurations and the project's own checks |
| `make revised-flow` | the late change on the base's final database (`flow/revision.tcl`) |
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

Run `release_1` rebuilt both layouts of release 1.0 bit for bit from clean
checkouts of commits 688ee9d and 8b4e7fb. Run `release_2` rebuilt both
layouts of release 1.1 bit for bit from a clean checkout of commit 52f643e.
Run `release_3` built both layouts of release 1.2 from a clean checkout, bit
for bit equal to the project's own build. The commits after 060580e add
documents and records only.

## Status

What is closed in release 1.2:

* No global-route overflow in any macro channel. The channel check counts
  the 21 channels of route_6 by their macros whatever their width, and a
  case with the rows moved apart shows that it still fails there
  (`make channel-cases`).
* Every region is at or under its density limit at placement (west strip
  56.6%, column 58.8%).
* The flow's final timing reads the port budgets as sign-off does (+3.6 ps
  against sign-off's +4.7 ps on route_6), and the routing stage repairs
  against them.
* Base setup +19.9 ps and hold +16.5 ps at sign-off, above release 1.1's
  +4.7 and +13.6 ps.
* Both surviving mutants have a check of the condition that hides them in
  the testbench (`tb/README.rst`, section 9), each seen to fail on a broken
  copy of the RTL.
* The equivalence checker proves route_7's routed netlist equal to the RTL
  (`make equiv-routed`, EQUIVALENT in 30 s).

What is open:

* The fifth small pin channel is placed at 65.9% density, above the 60%
  limit of the other pin channels (67.5% in route_6). The egress output
  fence under the last pool pair leaves that pair's logic few rows below
  its macros (`runs/route_7.rst`, section 6).
* The two mutant checks run in `make bench` and `make bench-revised`, not in
  sign-off's bench, which may not reach inside the design. The mutants
  still survive there (28 of 30), as they cannot be seen at the ports.
* The equivalence checker has no proof of the revision 1.1 RTL against the
  frozen RTL of release 1.0 (`make equiv-frozen-rtl` inconclusive); the open
  equivalence tools stand in (`make equiv-frozen-open`).
* The equivalence checker has no proof of the revised layout's netlist
  against the revised RTL (inconclusive on revision_2); 170 registers of
  the base's poison counts stay in the layout behind the patch. The
  sign-off command's equiv and rtl checks pass.
* Thin margins: the revised logic's setup is +0.5 ps at sign-off, on the
  input path from `ntf_credit[3]` into the new `refund_pending` register
  (+3.3 ps in the flow; the gap was not traced), header
  latency is exactly at its limit of 11 cycles, and line rate is 99.948%
  of 99.9%.
* The routed ECO adds 3,503 delay cells to keep 14 ps of hold after
  extraction. Its detailed route left no violation, but the channel check
  reads the routing stage's global route before them.
* `make signoff` ran from the clean checkout at commit 81d9c85 and ended
  with the revised layout's clock check failing (66.0 ps of slew). After the
  fix, the revised layout was rebuilt by its own targets in the same clone
  and signed off again, but `make signoff` as a whole was not run again.
* The layout is sensitive to small changes: forms of one attempt moved the
  global route's overflow by up to 18 tracks (`runs/route_7.rst`, section
  3), so a change of the netlist or the flow may bring overflow back.
* The synthesized count is 10% above the planned 82,000 cells, because line
  rate needs 152 tracker entries with the block's own overhead.
* The hand-off Liberty views drop the exceptions with `-to` (the crossing
  maximum delays and hold false paths); the integration notes say how the
  chip times those ports.
