# Onshore-SGM

Onshore-SGM is the omnidirectional semi-global stereo matcher of a robot depth chip. It takes six aligned cube-face image pairs from the chip's warp engine, one per face-matcher partition (`sgm_face`, six copies), and produces a depth map with a confidence for every face. The top level (`sgm_top`) joins the partitions at the cube's twelve seams, starts every frame on all faces in the same cycle, and decodes the configuration packets that arrive on face 0 between frames. It is built in the ASAP7 kit at 900 MHz with OpenROAD-flow-scripts, in revision `full` (500 x 712 um) and, later, revision `short` (500 x 655.03 um).

![Routed sgm_top, revision full, rebuilt from a clean checkout with its route ECO: six partitions in two columns around the spine, the seam buses on every other M7 track over them, no routing violation (drawn by scripts/route_picture.tcl)](runs/sgm_top_full_rebuilt.png)

The design is **not signed off**, and release 1.0 has not been made. The partition `sgm_face` is signed off in both revisions: in `full` it ends SIGNOFF PASS at commit bac6e6b (setup +6.1 ps, hold +3.4 ps, port skew 46.2 ps against 55.6 ps, runs/face_route.rst), and in `short`, carried over from that placement with the Abacus legalizer, at commit 00edb62 (setup +1.7 ps, hold +2.4 ps, runs/face_carry_over.rst), and both pass the release bars (`signoff run --release`). Rebuilt from their sources on the current machine (flow of ad20afa, run at 0f5b531), both end SIGNOFF PASS again with the same figures. The top `sgm_top` in revision `full`, rebuilt from its sources on those partitions with the route ECO of ad20afa, ends SIGNOFF OPEN at commit 8c9404c (28 checks pass): routing, LVS, the sampled DRC, setup (+127.9 ps, with the scan inputs' setup paths false in mode func) and hold (+3.2 ps at FF) in both modes at every corner, clocks (clock pin slew 54.9 ps), IR drop (1.357%), and the project's flat timing across both levels (hold +1.1 ps at SS and +3.4 ps at FF) pass; its hand-off views are written from that database. Its one open check is the slew class: 49 pins over the slew limit at SS, worst 400.8 ps, at the end of long M7 runs over a partition row and of channel and margin runs from weak drivers, which five attempts have not closed (runs/top_route.rst). Those figures are timed on partition views that carry the partition's own 5% OCV derate. The short top has no routed database on the current machine: its fifteenth pass ended SIGNOFF OPEN on the slew class alone at 8175300 (26 pins) on a database that no longer exists, and the committed flow's short top, rebuilt and given its route ECO at 0cf94da, routed without violations and passed flat timing, but was lost with its machine before its sign-off ended. Here it has its clock tree and global route; its detailed route, route ECO, sign-off and hand-off views are open (`signoff/pending`, outline_short). Neither top is signed off while the slew class is open, and `signoff run --release` fails both tops on it (runs/top_route.rst, section Release runs of the two tops).

## Targets and measured results

Both revisions, each named where a row gives it. Every figure names its run and commit; routed figures come from `signoff run` (extracted parasitics, SS/TT/FF, 5% OCV). Top figures of the thirteenth pass were measured on the signed-off partition's final views, written with the partition's derates (commits df8a8f5 to 6947d36, runs/top_route.rst). Sign-off names each level and revision apart (`sgm_face-full`, `sgm_face-short`, `sgm_top-full`, `sgm_top-short`), each with its own record in `runs/signoff.csv`.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock, partition | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | full: setup +6.1 ps at SS (`seam_w_data[91]`), hold +3.4 ps at FF; short: setup +1.7 ps, hold +2.4 ps | `signoff run signoff/sgm_face.toml -D rev=... --record`: full at bac6e6b (runs/face_route.rst), short at 00edb62 (runs/face_carry_over.rst) | met in both revisions |
| core clock, top | same | full, rebuilt at 0f5b531 with the route ECO of ad20afa, on derated partition views: setup +127.9 ps at SS with the scan inputs' setup paths false in mode func, hold +3.2 ps at FF, met in both modes at every corner; short, fifteenth pass: setup +33.5 ps at SS, hold +5.8 ps at FF (database gone; the short top of the committed flow is not routed on this machine) | `signoff run signoff/sgm_top.toml -D rev=full --record -j 10` at 8c9404c (runs/top_route.rst, section Both levels rebuilt again on a new machine); short at 8175300 | met (full); short open |
| flat timing | same, across both levels | full, rebuilt at 0f5b531: setup +29.6 ps at SS, hold +1.1 ps at SS and +3.4 ps at FF in both modes; short, rebuilt at 0cf94da (database lost before its sign-off ended): setup +9.7 ps at SS, hold 0.0 ps at SS and +2.0 ps at FF; short, fifteenth pass: hold -2.9 ps at FF | `make flat-timing` (444 s), full at 8c9404c; short at 0cf94da and 8175300 | met (full); short not measured on the committed flow here |
| scan shift clock | 100 MHz, exclusive | partition: met in mode `shift`; top, both revisions: setup met in mode `shift`, hold as in mode func | same runs | met |
| scan chains, reset | every chain shifts; no control output unknown after reset | full, rebuilt at 0f5b531: `make four-state-netlist` 15 of 15 (1,828 s), `make scan-shift-top` 8 chains of up to 4,320 flops, 0 failures (3,279 s); short, fifteenth pass's netlists: `make four-state-netlist` 15 of 15 (1,341 s), `make scan-shift-top` 8 chains of up to 4,320 flops, 0 failures (2,653 s) | 8c9404c (runs/top_route.rst); 8175300 | met (full); short open on the committed flow |
| port skew, clock slew | within 55.6 ps of the mean, 60 ps | partition full: port skew 46.2 ps at SS, clock pin slew 55.5 ps at TT; short: 44.1 ps, 48.2 ps; top full, rebuilt at 0f5b531: port skew 28.0 ps at SS, clock pin slew 54.9 ps; top short, fifteenth pass: 42.0 ps, 57.7 ps at TT | bac6e6b; 00edb62; 8c9404c; 8175300 | met |
| slew, capacitance | Liberty limits (320 ps), 200 ps at partition inputs | partition full passes (worst 317.7 ps), short passes (314.1 ps); top full, rebuilt at 0f5b531: 49 pins over at SS (worst `u_lockstep/_251_/A` 400.8 ps), 11 at TT, 7 at FF (worst `u_face3/seam_n_data[2]` 223.3 ps against 200 ps); top short, fifteenth pass: 26 pins over (worst 625.1 ps, a spine M3 run); at b9dd085 250 (worst 890.2 ps), 209 of them at the end of a 206 um M7 run over a row, whose coupling to neighbours at the minimum spacing the extraction puts at the load; capacitance passes | bac6e6b; 00edb62; 8c9404c; 8175300 (runs/top_route.rst, fourteenth and fifteenth passes) | open at the top after five attempts |
| static IR drop | 1.2% partition, 1.8% top, 3% together | partition full 0.659%, short 0.797%; top full, rebuilt at 0f5b531, 1.357%; top short, fifteenth pass, 1.498%; together at the worst partition's supply pins 2.016% (full) and 2.296% (short, fifteenth pass) (`scripts/ir_sum.py`) | bac6e6b; 00edb62; 8c9404c; 8175300 | met |
| routing, LVS | no violation | partitions: none in either revision; top full, rebuilt at 0f5b531, and top short, fifteenth pass: 0 routing violations, 0 shorts, 0 opens | bac6e6b, 00edb62; 8c9404c; 8175300 | met |
| DRC | no marker of the kit's deck | partitions and both tops: none outside the 18 rules that stock blocks break too, on the windows that the command samples (full top rebuilt at 0f5b531: 735 of 3,672 windows, 3,490 s; short top: 674 of 3,366 in the fifteenth pass, 3,251 s, signoff 1.6d); the project's whole-die run of the deck does not finish (latch-up rule past 4,842 s on the partition) | 8c9404c (full top), 8175300 (short top); runs/drc_full.rst | met on the sampled windows; the rest open (tool) |
| channel load | no global-route overflow, about 80% of usable tracks | twelfth pass: overflow 0; worst columns north margin 115.4%, C01 85.2%, C12 71.9%, south 38.8% | twelfth pass, runs/top_route.rst | overflow met; north margin over plan |
| throughput, latency | 291.3 us (262,128 + L cycles), constant L at most 40 | 291.26 us, 33 cycles on every face | bench `test=workload`, 20d0b53; again in the twelfth pass's sign-off | met on RTL |
| disparity range | planned 32, accepted 24 to 32 | 24 (`DISPARITIES` in the RTL package) | `rtl/pkg/sgm_pkg.sv` at fdfb445 (RTL freeze) | met |
| cells | plan corrected to 43,000 routed a partition and about 279,000 for the block | partition 46,030 routed (33,536 synthesized), 9,978 of them hold buffers, 6,885 on SRAM inputs; top full, rebuilt at 0f5b531, 24,893 routed (9,406 synthesized, 97 hold buffers from its route ECO; twelfth pass 24,444 with 5,092 hold buffers, 2,884 behind input ports); block 301,073 (`scripts/vt_share.tcl`); short top 26,053, short block 300,499 (fifteenth pass) | bac6e6b; 0f5b531; twelfth pass; 8175300; doc/specification.rst, section Planned size | 8% over the block plan, in hold buffers |
| SLVT share | at most 32% | partition 19.1% (bac6e6b); top full 19.3%, whole block 19.2% (rebuilt at 0f5b531); short top 18.2%, short block 18.9% (fifteenth pass) | `scripts/vt_share.tcl` | met |
| utilization, channels | 40% at freeze, at most 56% after the outline change; gaps at most 10 um | 40.1% (full, bac6e6b); 43.7% (short, signed off at 00edb62); top gaps 9.70 to 10.00 um (full), 9.48 to 9.98 um (short floorplan) | `scripts/check_floorplan.tcl`, sign-off | met |
| kept pins (revision short) | west, east and north pins in place, south pins in order | top: 811 pins, 0 differ (396 west, 390 east, 21 north in place, 4 south in order); partition: north pins in place, south in order (838 pins) | `make compare-pins` on both routed revisions, fifteenth pass | met |
| mutants, coverage | 85% of 30, 70% of 20; 90% of lines and branches | the sign-off mutants leave 3 survivors at each level outside the command's reach (ports unchanged); each has an RTL assertion or a proof of its own, and one is reasoned only; coverage 99.8% lines, 99.5% branches | doc/verification.rst, b3bdf3c; twelfth pass's sign-off | met; one survivor open |

## Status

Closed: RTL and bench, constraints by mode, the partition flow to GDS with its route ECO on extracted wires, the partition signed off in both revisions (both also under the release bars) and rebuilt to the same figures from a clean checkout, the top's flow to GDS with the channel repeaters, the side pin routes and the route ECO that buffers links between clock branches, partition views that carry the partition's derates, the full top rebuilt from a clean checkout and signed off on every check but the slew class (commit 8c9404c), flat timing of the full top, the Abacus legalizer and the partition's carry-over, the pin comparison of the two routed revisions (fifteenth pass), the port timing tables of the partition in both revisions, of the rebuilt full top and of the short top (fifteenth pass), and the hand-off views of both partitions (`make handoff-sgm_face`) and of the full top (`make handoff-sgm_top REV=full`), written from the rebuilt databases. The view script times every input as `write_timing_model` does and stops on any value more than 0.01 ps apart from the model without derates (commit 3ba80f0). Open items, each with its figure, are in `signoff/pending`: at the top, slew at the end of long runs (49 pins on the rebuilt full top, 26 on the short top of the fifteenth pass); the short top of the committed flow, which has no routed database, sign-off or hand-off views on the current machine (its flat timing with it); the sampled DRC (a fault of the command); the north margin's channel load and the hold buffer count. `make signoff` as one command has not been run on the current commit, though its build steps have been run stage by stage from an empty build folder for both partitions and the full top (runs/top_route.rst, section Both levels rebuilt again on a new machine), and release 1.0 is not made, since the top is not signed off in either revision.

`make test` passed 10 of 10 steps through `.ci/run` in a fresh clone with an empty HOME at commit 0f5b531, with `NUM_CORES=4` in the environment so that it ran beside the rebuild: the partition's views at placement read within 0.00 ps of `write_timing_model` in `top-synth` (`top-abstract-face`, the mended view script), and the floorplan check passed the placed partition's outline (die 240.000 x 224.100 um, specified 240.000 x 224.100). Later commits change records and documents only.

## RTL freeze

The RTL is frozen at commit fdfb445. Since then `rtl/` has only gained assertions and the registers that feed them (commit 045f95f), which synthesis removes; the partition's `equiv` and `rtl` checks pass against the current RTL. The outlines at freeze are 240 x 224.1 um for the partition, at 39.7% utilization (cells, taps and SRAMs over the core, routed partition of 8490987), and 500 x 712 um for the top. From here an RTL change needs a reason from a report, a review or a failing test, and it is recorded with that reason in `runs/`.

## Using the repository

You need the tools of the `chip` machine: `signoff` (the project's sign-off command, which judges every level), OpenROAD-flow-scripts in `$FLOW_HOME`, `openroad`, `yosys` with `read_slang`, `verilator`, `iverilog`, and Python 3.11 with numpy and pytest.

| command | what it does |
|---|---|
| `make test` | the test suite that CI runs: model checks, the row legalizer's cases, the four-state reset simulation, sign-off function checks of both levels (with mutants and coverage), the partition flow through placement with its floorplan and SLVT checks, and the early sign-off of both levels |
| `make final` | `sgm_face` from RTL to GDS (`make cts`, `make route` stop earlier) |
| `make views` | the partition's abstract and its Liberty at each corner, one openroad session a corner |
| `make top-final` | `sgm_top` to GDS on the partition views (`make top-cts`, `make top-route` stop earlier) |
| `make signoff` | every level from its sources, `signoff run` on each, and the own checks (`scripts/signoff.sh`) |
| `make four-state`, `make scan-shift-face`, `make flat-timing` | the own simulations and flat timing |
| `make handoff REV=full` | the hand-off views of both levels in `build/handoff/full/` (`make handoff-sgm_face` for the partition alone), see `doc/integration.rst` |
| `make hold-classes` | the hold buffers of both levels' final databases, counted by the endpoint class that each chain serves |
| `make port-timing`, `make compare-pins` | the port timing table of each level, and the pin comparison of the two revisions |
| `make place` | synthesis, floorplan and placement of `sgm_face` |
| `make place REV=short` | the short outline's floorplan of `sgm_face`, with the placement of revision `full` carried over and legalized (`FACE_CARRY_FROM` names its database) |
| `python3 scripts/abacus_test.py` | the row legalizer's hand-worked and rejected cases |
| `make top-place` | the same for `sgm_top`, with the partition views taken from the placed partition |
| `PICTURE_ODB=DB PICTURE_PNG=FILE QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 1 scripts/route_picture.tcl` | a layout picture of a routed database: cells, blocks and signal wires |
| `python3 model/make_cases.py` | writes the testbench cases again |
| `signoff run signoff/sgm_top.toml --only bench --out build/signoff/bench` | the testbench on the RTL |

`build/` is meant to be a link to a folder outside the checkout (for example under `/var/cache`), so that a fresh checkout starts empty.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review, model and testbench guides, integration notes |
| `rtl/` | SystemVerilog: package, wrappers, partition units (`face/`), top units (`top/`) |
| `tb/` | the testbench `sgm_top_tb` and the project's SRAM models |
| `model/` | the reference model and the case generator |
| `tests/cases/` | the generated cases, and the row legalizer's cases in `legalize/` |
| `constraints/` | SDC of both levels by mode |
| `flow/` | flow settings and hook scripts of both levels |
| `scripts/` | the project's own checks and the test suite |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records, report excerpts and layout pictures |
