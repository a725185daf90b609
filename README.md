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

![Routed layout of kangra_hds (run route_6)](runs/route_6.png)

Two revisions are delivered from one frozen base layout. The base revision
is the layout of run `route_6`: the rotator and the write master's W data
register stand in a drain bay in the middle of the staging row, and the
tracker's message search forms the poison's condition once per group. The
revised logic (the late change of the poison order) is a gate-level patch
placed and routed on route_6's database by a scripted stage, run
`revision_2` (`runs/revision_2.rst`), with macros, pins, clock tree and power
grid unchanged.

Run `release_2` (`runs/release_2.rst`) rebuilt both revisions with
`make signoff` from a clean checkout of commit 52f643e, bit for bit equal to
route_6 and revision_2, and ran both sign-off configurations on them. The
revised logic gives **SIGNOFF PASS** (29 groups, the late change's limits
among them), with 220 instances added or resized of 300 and 85 moved of 800.
The base gives **SIGNOFF PASS** (28 groups), but the project's channel check
fails on it by one track of global-route overflow in one of the 21 macro
channels, after three attempts at the cause (`runs/route_6.rst`). That item
stands in `signoff/pending`, so no release run was made, and the base is not
signed off as a whole.

## Targets and results

The figures come from the RTL and flow of commit 52f643e: the flow's own
figures from runs `route_6` and `revision_2`, the sign-off figures from run
`release_2`, which rebuilt both layouts unchanged from a clean checkout.
SRAM timing and power rest on typical-only views and are estimates.

| Target | Specification | Base (route_6) | Revised (revision_2) | Met |
|---|---|---|---|---|
| core_clk setup, func, SS 0.63 V 100 C, 5% OCV | 709 ps, 20 ps uncertainty | +4.7 ps (sign-off), +13.1 ps (flow) | +8.2 ps (sign-off), +13.6 ps (flow) | yes |
| Hold, every corner | 8 ps uncertainty | +13.6 ps at FF (sign-off) | +13.6 ps at FF (sign-off) | yes |
| Router violations, DRC, LVS | 0, no marker beyond stock blocks | 0, pass, pass | 0, pass, pass | yes |
| Global-route overflow in macro channels | 0 | 1 track in 1 of 21 channels | not routed again (macros and their channels unchanged) | no |
| Static IR drop per rail | 3% | 1.46% (10.2 mV) | 1.46% (10.2 mV) | yes |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | pass | yes |
| Clock-path slew, every corner and mode | 60 ps (SDC) | 52.8 ps at SS | 52.9 ps at SS | yes |
| Port registers' clock arrival | within 30 ps of the mean | 21.0 ps | 20.9 ps | yes |
| Line rate, sustained workload | 99.9% (`line_rate_pct`) | 99.948% | 99.948% | yes |
| Header delivery | 11 cycles (`header_latency_cycles`) | 11 | 11 | yes |
| Testbench runs on RTL | every run passes | 14 of 14 (`make bench`); sign-off 16 of 16, gatesim 24 of 24 | 16 of 16 (`make bench-revised`); sign-off 16 of 16, gatesim 24 of 24 | yes |
| Coverage and mutants | 90% lines and branches | 99.7% / 99.4%, mutants 93.3%, control 100% (function groups on the final testbench); 90% and 95% in release_2 | 99.6% / 99.3%, mutants 90%, control 95% (release_2) | yes |
| Equivalence, layout netlist | proved | equivalent to the RTL (sign-off equiv and rtl) | equivalent to the revised netlist and the revised RTL (sign-off equiv and rtl) | yes |
| Frozen macros, pins, outline, clock tree, grid | unchanged | | pass (sign-off frozen, `make check-frozen`) | yes |
| Instances added or resized, moved | 300, 800 | | 220, 85 | yes |
| Scan shift through every chain | no wrong bit | 32 chains, 0 wrong | 32 chains, 0 wrong | yes |
| Control outputs after reset, four-state | none unknown | 13 of 13 known | 13 of 13 known | yes |
| SLVT share | at most 25% | 0% | 0% | yes |
| Synthesized cells | about 82,000 | 90,084 at TRACKER_ENTRIES = 152 | 90,084 plus the patch | near |
| Power | none | 218.3 mW on the workload | 218.4 mW on the workload | |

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

Run `release_1` rebuilt both layouts of release 1.0 bit for bit from clean
checkouts of commits 688ee9d and 8b4e7fb. Run `release_2` rebuilt both
layouts of release 1.1 bit for bit from a clean checkout of commit 52f643e.
The commits after it add the group-term check, the equivalence targets, two
rounds of the testbench's random run, documents and records; none changes
an input of either layout (the synthesized netlist is byte for byte the
same).

## Status

What is open:

* Macro-channel overflow on the base: 1 track in 1 of 21 channels (one
  gcell of the channel between the rows above the drain bay's west edge),
  after three structurally different attempts (`runs/route_6.rst`): the
  drain bay, which removed the cause found on route_5 (18 tracks in 5
  channels); the header store's transit register at the notch corner; and
  the channel between the rows held to 45%. Every region of the die is at
  or near its 60% density limit, and small changes move the last tracks
  between channels.
* The equivalence checker has no proof of the revision 1.1 RTL against the
  frozen RTL of release 1.0: `make equiv-frozen-rtl` (from the reset, 1800 s)
  and eight other set-ups ended inconclusive or, with units boxed out, not
  equivalent at the boxes' pins while the reset was held. The open
  equivalence tools stand in for that step: `make equiv-frozen-open` proves
  the three changed modules (egress queue, egress output stage, tracker)
  equal to release 1.0's, module by module from equal shared registers, and
  fails on a tracker with a wrong group term. Assertions are not compared,
  and the rest of the chip rests on its files being unchanged.
* The equivalence checker has no proof of the revised layout's netlist
  against the revised RTL (`make equiv-revised-routed-reset` inconclusive
  after 1457 s on revision_2, as on release 1.0): 170 registers of the base's poison counts stay in the
  layout behind the patch with no partner in the revised RTL. The sign-off
  command's equiv and rtl checks pass.
* Thin margins: base setup is +4.7 ps at sign-off, header latency is exactly
  at its limit of 11 cycles, and line rate is 99.948% of 99.9%.
* Two mutants survive that no port can show (`runs/release_2.rst`); the
  revised logic's function groups were not run again on the final testbench
  (its bench, `make bench-revised`, passes 16 of 16 on it).
* The fifth small pin channel is placed at 67.5% density, above the 60%
  limit of the other regions; its cause was not looked into.
* The synthesized count is 10% above the planned 82,000 cells, because line
  rate needs 152 tracker entries with the block's own overhead.
* The hand-off Liberty views drop the exceptions with `-to` (the crossing
  maximum delays and hold false paths); the integration notes say how the
  chip times those ports.
* No release run (`signoff run --release`) was made on either
  configuration, since `signoff/pending` is not empty.
