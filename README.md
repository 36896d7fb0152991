# Onshore-SGM

Onshore-SGM is the omnidirectional semi-global stereo matcher of a robot depth chip. It takes six aligned cube-face image pairs from the chip's warp engine, one per face-matcher partition (`sgm_face`, six copies), and produces a depth map with a confidence for every face. The top level (`sgm_top`) joins the partitions at the cube's twelve seams, starts every frame on all faces in the same cycle, and decodes the configuration packets that arrive on face 0 between frames. It is built in the ASAP7 kit at 900 MHz with OpenROAD-flow-scripts, in revision `full` (500 x 712 um) and, later, revision `short` (500 x 655.03 um).

![Routed sgm_top, twelfth pass: six partitions in two columns around the spine, the seam buses on M7 over them, no routing violation](runs/sgm_top_route.png)

The design is **not signed off**, and release 1.0 has not been made. The partition `sgm_face` is signed off in both revisions: in `full` it ends SIGNOFF PASS at commit bac6e6b (setup +6.1 ps, hold +3.4 ps, port skew 46.2 ps against 55.6 ps, runs/face_route.rst), and in `short`, carried over from that placement with the Abacus legalizer, at commit 00edb62 (setup +1.7 ps, hold +2.4 ps, runs/face_carry_over.rst), and both pass the release bars (`signoff run --release`). The top `sgm_top` in revision `full` was routed in its twelfth pass (commit 09acff8) without a routing violation, and its route ECO (commit 58a4f57) mends the last hold misses by flavour: routing, LVS, the sampled DRC, setup (+24.8 ps) and hold in both modes at every corner, clocks, IR drop (1.357%), crossings, equivalence, bench and mutants pass. Its sign-off stays open on 365 pins over the slew limit, mostly partition inputs at the end of M7 seam runs over a partition row, which three attempts have not closed (runs/top_route.rst). The short top was routed with 7 violations left and setup -95.0 ps at its global route, and the first pin comparison of the two routed revisions found its west and east pins 6 nm off their places in `full`, because the platform's track script had replaced the top's; the make targets now pass the top's script, and the short top rebuilt from its floorplan that way has every kept pin in place and reaches its global route at setup -33.3 ps without overflow (not yet routed, runs/top_route.rst).

## Targets and measured results

Revision `full`, with the partition of revision `short` where a row names it. Every figure names its run and commit; routed figures come from `signoff run` (extracted parasitics, SS/TT/FF, 5% OCV). Top figures of the twelfth pass were measured on the signed-off partition's final views (commits 09acff8 to 58a4f57, runs/top_route.rst); the short top has no signed-off figures. Sign-off names each level and revision apart (`sgm_face-full`, `sgm_face-short`, `sgm_top-full`), each with its own record in `runs/signoff.csv`.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock, partition | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | full: setup +6.1 ps at SS (`seam_w_data[91]`), hold +3.4 ps at FF; short: setup +1.7 ps, hold +2.4 ps | `signoff run signoff/sgm_face.toml -D rev=... --record`: full at bac6e6b (runs/face_route.rst), short at 00edb62 (runs/face_carry_over.rst) | met in both revisions |
| core clock, top | same | twelfth pass, on the signed-off partition's final views: setup +24.8 ps at SS; hold +5.4 ps, met in both modes at every corner after the launch flavours (-5.0 ps on 2 scan links before) | `signoff run signoff/sgm_top.toml -D rev=full --record`, twelfth pass at 58a4f57, runs/top_route.rst | met |
| flat timing | same, across both levels | twelfth pass: setup +11.4 ps at SS; hold -4.4 ps at FF on 7 input registers of `u_face0`, launched by the top's extra input stage of row 0, which neither level's sign-off shows | `make flat-timing`, twelfth pass at 58a4f57 | open: hold |
| scan shift clock | 100 MHz, exclusive | partition: met in mode `shift`; top, twelfth pass: setup and hold met in mode `shift` | same runs | met |
| scan chains, reset | every chain shifts; no control output unknown after reset | twelfth pass's final netlists with the signed-off partition: `make four-state-netlist` passes 15 of 15 (1,703 s); `make scan-shift-top` passes (8 chains of 4,313 to 4,320 flops, 3,154 s) | twelfth pass (runs/top_route.rst) | met |
| port skew, clock slew | within 55.6 ps of the mean, 60 ps | partition full: port skew 46.2 ps at SS, clock pin slew 55.5 ps at TT; short: 44.1 ps, 48.2 ps; top, twelfth pass: 26.8 ps at FF, 47.2 ps at TT | bac6e6b; 00edb62; twelfth pass | met |
| slew, capacitance | Liberty limits (320 ps), 200 ps at partition inputs | partition full passes (worst 317.7 ps), short passes (314.1 ps); top, twelfth pass: 365 pins over at SS, 196 of them partition inputs at the end of M7 runs over a row (0.26 fF/um extracted); capacitance passes | bac6e6b; 00edb62; twelfth pass (runs/top_route.rst) | open at the top after three attempts |
| static IR drop | 1.2% partition, 1.8% top, 3% together | partition full 0.659%, short 0.797%; top, twelfth pass, 1.357%; 2.016% together at the worst partition's supply pins (`scripts/ir_sum.py`) | bac6e6b; 00edb62; twelfth pass | met |
| routing, LVS | no violation | partitions: none in either revision; top, twelfth pass: 0 routing violations, 0 shorts, 0 opens | bac6e6b, 00edb62; twelfth pass | met |
| DRC | no marker of the kit's deck | partitions and top (twelfth pass, before and after the launch flavours): none outside the 18 rules that stock blocks break too, on the windows that the command samples (735 of the top's 3,672, and another 735 in a second draw); the project's whole-die run of the deck does not finish (latch-up rule past 4,842 s on the partition) | twelfth pass; runs/drc_full.rst | met on the sampled windows; the rest open (tool) |
| channel load | no global-route overflow, about 80% of usable tracks | twelfth pass: overflow 0; worst columns north margin 115.4%, C01 85.2%, C12 71.9%, south 38.8% | twelfth pass, runs/top_route.rst | overflow met; north margin over plan |
| throughput, latency | 291.3 us (262,128 + L cycles), constant L at most 40 | 291.26 us, 33 cycles on every face | bench `test=workload`, 20d0b53; again in the twelfth pass's sign-off | met on RTL |
| cells | plan corrected to 43,000 routed a partition and about 279,000 for the block | partition 46,030 routed (33,536 synthesized), 9,978 of them hold buffers, 6,885 on SRAM inputs; top 24,444 routed (9,406 synthesized), 5,092 of them hold buffers, 2,884 behind input ports; block 300,624 (`scripts/vt_share.tcl`) | bac6e6b; twelfth pass; doc/specification.rst, section Planned size | 8% over the block plan, in hold buffers |
| SLVT share | at most 32% | partition 19.1% (bac6e6b); top 19.6%; whole block 19.2% (twelfth pass) | `scripts/vt_share.tcl` | met |
| utilization, channels | 40% at freeze, at most 56% after the outline change; gaps at most 10 um | 40.1% (full, bac6e6b); 43.7% (short, signed off at 00edb62); top gaps 9.70 to 10.00 um (full), 9.48 to 9.98 um (short floorplan) | `scripts/check_floorplan.tcl`, sign-off | met |
| mutants, coverage | 85% of 30, 70% of 20; 90% of lines and branches | the sign-off mutants leave 3 survivors at each level outside the command's reach (ports unchanged); each has an RTL assertion or a proof of its own, and one is reasoned only; coverage 99.8% lines, 99.5% branches | doc/verification.rst, b3bdf3c; twelfth pass's sign-off | met; one survivor open |

## Status

Closed in this revision: RTL and bench, constraints by mode, the partition flow to GDS with its route ECO on extracted wires, the partition signed off in both revisions (the short one also under the release bars), the top's flow to GDS with the channel repeaters, the side pin routes that keep the level crossings on M4 and a routed top without violations, the partition views at the top's slew budget, the Abacus legalizer and the short partition's carry-over, the pin comparison (it passes at the partition and fails at the short top, which is to be rebuilt), port timing tables of the partition in both revisions and of the full top, and the hand-off targets. Open items, each with its figure, are in `signoff/pending`: at the top, slew at the end of M7 runs over a row; flat timing's hold at `u_face0`'s inputs; the sampled DRC (a fault of the command); the short top, whose side pins are 6 nm off and which has not been signed off; and the hold buffer count. Both partitions also pass `signoff run --release` (SIGNOFF PASS in revisions `full` and `short`). `make signoff` from a clean checkout has not been run on the current commit, and release 1.0 waits for the short top. `make test` passed 10 of 10 steps through `.ci/run` in a fresh clone with an empty HOME at commit 1647ab5; later commits change the top's flow after its synthesis, which the test does not run, and records and documents.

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
