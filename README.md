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

Two revisions are delivered from one frozen base layout. The base revision
is the layout of run `route_5`. The revised logic (the late change of the
poison order) is a gate-level patch placed and routed on route_5's database
by a scripted stage, run `revision_1` (`runs/revision_1.rst`), with macros,
pins, clock tree and power grid unchanged.

Neither revision is signed off as a whole. Run `release_1`
(`runs/release_1.rst`) rebuilt both revisions with `make signoff` from a
clean checkout of commit 688ee9d, bit for bit equal to route_5 and
revision_1, and ran both sign-off configurations on them. The base gives
**SIGNOFF PASS** (28 groups), but the project's channel check fails on it
(18 tracks of overflow in 5 of 21 macro channels). The revised logic gives
**SIGNOFF OPEN**: 28 groups pass, and the one open item is listed, since
the late change adds or resizes 545 instances against the specification's
limit of 300. Both open items stand in `signoff/pending`, so no release run
was made; release 1.0 is these two layouts as they stand.

## Targets and results

The base figures come from the frozen RTL (commit fd120a5) and the flow of
commit edfb610, run `route_5`; the revised figures from run `revision_1`
(commit 68e8016). The sign-off figures of both are those of run
`release_1`, which rebuilt both layouts unchanged from a clean checkout of
commit 688ee9d and gave the same figures as the earlier whole runs.
SRAM timing and power rest on typical-only views and are estimates.

| Target | Specification | Base (route_5) | Revised (revision_1) | Met |
|---|---|---|---|---|
| core_clk setup, func, SS 0.63 V 100 C, 5% OCV | 709 ps, 20 ps uncertainty | +19.7 ps (sign-off), +13.5 ps (flow) | +8.2 ps (sign-off), +2.5 ps (flow) | yes |
| Hold, every corner | 8 ps uncertainty | +7.2 ps at FF (sign-off) | +5.4 ps at FF (sign-off), +5.9 ps (flow) | yes |
| Router violations, DRC, LVS | 0, no marker beyond stock blocks | 0, pass, pass | 0, pass, pass | yes |
| Global-route overflow in macro channels | 0 | 18 tracks in 5 of 21 channels | not routed again (macros and their channels unchanged) | no |
| Static IR drop per rail | 3% | 1.87% | 1.89% (13.2 mV) | yes |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | pass | yes |
| Clock-path slew, every corner and mode | 60 ps (SDC) | 54.8 ps at SS | 54.8 ps at SS (`make revised-clock-slew`) | yes |
| Line rate, sustained workload | 99.9% (`line_rate_pct`) | 99.948% | 99.948% | yes |
| Header delivery | 11 cycles (`header_latency_cycles`) | 11 | 11 | yes |
| Testbench runs on RTL | every run passes | 14 of 14 (`make bench`) | 16 of 16 (`make bench-revised`); sign-off 12 runs, gatesim 24 of 24 | yes |
| Coverage and mutants | 90% lines and branches | 99.6% / 99.3%, mutants 27 of 30 | 99.6% / 99.3%, mutants 90% | yes |
| Equivalence, layout netlist | proved | equivalent to the RTL (sign-off equiv and rtl) | equivalent to the revised netlist and the revised RTL (sign-off equiv and rtl) | yes |
| Frozen macros, pins, outline, clock tree, grid | unchanged | | pass (sign-off frozen, `make check-frozen`) | yes |
| Instances added or resized, moved | 300, 800 | | 545, 383 | no, yes |
| Scan shift through every chain | no wrong bit | 32 chains, 0 wrong | 32 chains, 0 wrong | yes |
| Control outputs after reset, four-state | none unknown | 13 of 13 known | 13 of 13 known | yes |
| SLVT share | at most 25% | 0% | 0% | yes |
| Synthesized cells | about 82,000 | 89,537 at TRACKER_ENTRIES = 152 | 89,537 plus the patch | near |
| Power | none | 220 mW on the workload | 220 mW on the workload | |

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
| `make ci` | the test command: function checks with coverage and mutants, the two bench runs beyond the sign-off list, the flow to the routed database, the early sign-off run, equivalence of the routed netlist, floorplan, macro, supply and route checks |
| `make bench` | the fourteen testbench runs (twelve of them are the sign-off's) |
| `make bench-revised` | every run on the revised RTL, with its own cases |
| `make gds` | synthesis to GDS, each stage rerun only when its inputs' content changes |
| `make views` | the hand-off views of each revision under build/views/: GDS, abstract LEF (obstructions over the L only, checked), Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make own-checks` | scan shift through every chain, four-state reset, SLVT share and clock-path slew on the final layout |
| `make signoff` | both revisions from a clean checkout to GDS, the late change included, both sign-off configurations and the project's own checks |
| `make revised-flow` | the late change on the base's final database (`flow/revision.tcl`) |
| `make model` | the protocol models (about 15 minutes) |

## Releases

A release is a commit on `main`. It is rebuilt by checking out that commit
and running `make signoff` (for release 1.0, `git checkout 086a674` and then
`make signoff`), with `build/` linked as above. The releases are listed
below.

| Release | Commit | Content |
|---|---|---|
| 1.0 | 086a674 | base layout of run `route_5` and revised layout of run `revision_1`, both built by `make signoff`, checked in run `release_1` |

Run `release_1` rebuilt both layouts of release 1.0 bit for bit from clean
checkouts of commits 688ee9d and 8b4e7fb. Between 8b4e7fb and 086a674 only
the README and the run record changed. Release 1.1 will be built from a new
frozen base, and its commit will be named here when that base is frozen.

## Status

What is open:

* Macro-channel overflow on the base: 18 tracks in 5 of 21 channels (8 in
  the south row's pin channel 4), after five attempts at its cause
  (`runs/route_5.rst`). Clearing the pin channels needs them held well below
  the mean density, for which the die at 62.3% has no room. The late change
  does not route the channels again.
* The late change adds or resizes 545 instances against the specification's
  limit of 300 (383 moved, limit 800), after seven attempts
  (`runs/revision_1.rst`). The F9 term needs a change in each of the 152
  tracker entries, the kill, refund and credit hold take 125 cells, and the
  timing of the tracker's search paths the rest.
* The equivalence checker has no proof of the revised layout's netlist
  against the revised RTL. Four runs (every power-up, and from the reset
  with 8 or 16 ticks, up to 3600 s) ended inconclusive
  (`runs/release_1.rst`). 170 registers of the layout, the base's poison
  counters that the patch leaves in place behind its gates, have no partner
  in the revised RTL. The sign-off command's equiv (against the base's
  routed netlist with the patch) and rtl (against the revised RTL) checks
  pass, and the equivalence checker proves the revised synthesis against
  the revised RTL.
* Thin margins: header latency is exactly at its limit of 11 cycles, line
  rate is 99.948% of 99.9%, base hold is +7.2 ps at the fast corner, and
  the revised layout's setup is +8.2 ps at sign-off.
* The synthesized count is 9% above the planned 82,000 cells, because line
  rate needs 152 tracker entries with the block's own overhead.
* The hand-off Liberty views drop the exceptions with `-to` (the crossing
  maximum delays and hold false paths); the integration notes say how the
  chip times those ports.
* Synthesis warns (SV-222) that the egress queue's `arrival_cancelled` is a
  continuous assignment of a function that reads `cancelled_by_tag`,
  `cancel_landed` and `cancel_landed_tag` besides its argument. The netlist
  and Verilator follow those at once, so the bench, the sign-off runs and
  the gate-level runs agree; an event-driven simulator would update the
  assignment only when `arrival_tag` changes. The frozen RTL keeps it; a
  later RTL revision should pass them as arguments.
* No release run (`signoff run --release`) was made on either
  configuration, since `signoff/pending` is not empty.
* `make signoff` from a clean checkout ends with `make signoff: failed:
  channels signoff-eco` (run `release_1`, second run, commit 8b4e7fb). The
  first run of `release_1` used the Makefile of commit 688ee9d, which judged
  a sign-off run by its exit status; SIGNOFF OPEN exits 0, so its final
  line named only the channel check. The target now counts a run as passed
  only on its SIGNOFF PASS line.
