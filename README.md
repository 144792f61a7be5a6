# Picrite-RF

Picrite-RF is the execution datapath and distributed register file of a
base-station DSP core. It executes one decoded VLIW bundle per cycle on four
identical clusters, each with an ALU, a dual 16x16 MAC with 40-bit
accumulators, a load/store unit, a write-specialized register file and two
256x32 SRAMs of data memory. The top level holds the pipelined 4x4 crossbar
between the clusters, two 256x128 coefficient SRAMs broadcast to every
cluster, a 64-bit DMA port into all ten SRAMs and an APB register block. It is
built in ASAP7 at 860.16 MHz; the cluster partition `picrite_cluster` is
hardened once and placed four times in the top level `picrite`.

![Routed top level: four partitions, the hub with its two coefficient SRAMs, and the top cells in the channels and the strip under the notch](doc/images/picrite_routed.png)

Release 1.4 is commit 5628b29, run `clean-18` (`runs/release.rst`): `make
signoff NUM_THREADS=10` in a fresh clone of that commit, on a copy of
release 1.3's partition build (its stamps matched, and its final database is
release 1.3's byte for byte), rebuilt the top from synthesis and ran every
check. It ended `SIGNOFF PASS picrite_cluster: 28 passed` and `SIGNOFF
PASS picrite: 29 passed`, the lock check among them, with 16 of the
project's 18 steps passing: flat timing (+33.3 ps of setup at SS, +3.3 ps of
hold at FF, skew 67.0 ps against 100), every target of `scripts/targets.py`,
scan shift and the reset simulation. The design is not signed off as a
whole: the rules check stays open at both levels (30 clock segments below M5
in the partition and 15 below M6 at the top, against 43 and 78 in release
1.2), after the attempts listed in `signoff/pending`.

Releases 1.3 and 1.4 change the DMA logic so that a request hit by a core
reset is performed whole or not at all. Before them, a write that had been
performed could be answered with `dma_rsp_error`, a cluster beat could be
left half written, and after a port clear at R2 the port could refuse a
request in its first open cycle; the bench's `+test=dma_reset` finds each
on the earlier RTL and passes on this one. Release 1.3 (`clean-17`) also
ships the spread trunk cells and parted windows at both levels, with the
partition's input registers held in place while the clock tree is
legalized; release 1.4 lays out the top again with the last DMA fix.

## RTL freeze

The RTL is frozen. Releases 1.3 and 1.4 change the DMA logic for the reset
defects above (a922d94, 5628b29), laid out again from synthesis on the same
outlines rather than by an ECO. The partition's die is 92.544 x 92.880 um (8,595 um2)
with its core sized for 48% utilization of the final database. The top's die
is 330.624 x 220.416 um (72,875 um2) with its north-east corner notched by
115.718 x 88.166 um, the outline (0, 0), (330.624, 0), (330.624, 132.250),
(214.906, 132.250), (214.906, 220.416), (0, 220.416) in um. `doc/plan.rst`
derives both.

## Targets and results

Every figure is from the release run `clean-18` (commit 5628b29, 10
threads), whose partition is `clean-17`'s (commit 582111b) byte for byte:
the sign-off of each level, flat timing, `scripts/targets.py`, the rules
check and the scan shift simulation of that run. The SRAM timing rests
on the kit's typical-only views, so every slack figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps | slack >= 0 at 1162.5 ps | partition: +14.6 ps in sign-off; top: +7.9 ps in sign-off, where the partition model takes each input's setup time at 150 ps of slew; flat: +33.3 ps | `clean-18` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | partition: +2.8 ps at FF in sign-off; top: +3.3 ps at FF in sign-off; flat: +3.3 ps at FF | `clean-18` |
| Throughput | 12 operations, 8 MACs per cycle | 12, 8 | bench `+test=workload` in sign-off, `clean-17` |
| Remote write latency | at most 5 cycles | 3 cycles | bench `+test=latency` in sign-off, `clean-17` |
| Remote read latency | at most 8 cycles | 7 cycles | same |
| Partition size | about 26,000 cells (ceiling 52,000) | 26,436 synthesized, 26,740 placed at the final database | `clean-18` |
| Partition outline | at most 8,800 um2 | 8,595 um2 | `clean-18` |
| Partition utilization | 48% | 47.83% at the final database | `scripts/targets.py` in `clean-18` |
| Input registers | within 10 um of their pin | 471 of 471, worst 8.51 um | `scripts/targets.py` in `clean-18` |
| Top outline | 1.5:1, notch 35% x 40%, at most 75,000 um2 | 330.624 x 220.416 um, 72,875 um2 | `clean-18` |
| Plain top channels | at most 12 um | 11.568 um (C0 to C2), 11.904 um (C2 to C3) measured; 11.962 um between C3 and the notch by the floorplan's arithmetic (`doc/plan.rst`) | `scripts/targets.py` in `clean-18` |
| Skew and insertion | 100 ps, 595 ps through the hierarchy | partition alone 37.3 ps and 227.9 ps at SS (budget 50 and 260 ps); flat: 10,875 registers, insertion 314.9 to 381.9 ps, skew 67.0 ps at SS; 51.5 ps and 245.6 ps at FF | `clean-18` |
| Clock slew | 60 ps at TT | partition 30.2 ps; top 36.0 ps | `clean-18` |
| Partition input slew | 150 ps, the limit in the partition's timing model | worst 91.7 ps at TT (`u_cluster0/rw_in_data[16]`) | `clean-18` |
| Routing | no violation | partition: 0, routing, DRC and LVS pass; top: 0 after the detailed route and after each ECO pass, routing, DRC and LVS pass | `clean-18` |
| SLVT share | at most 25% | 0.56% of the partition, 0.16% of the top's own cells, 0.51% of the block (123,498 cells) | `scripts/targets.py` in `clean-18` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.25% VDD, 0.27% VSS (1.71 mV); top 2.02% on VDD (12.7 mV) and 2.46% on VSS (15.5 mV) | `clean-18` |
| Power (workload) | none set | partition 12.89 mW at SS, SRAMs at the specification's estimate; top 70.52 mW with the partitions and SRAMs (estimate) | `clean-18` |
| Rules check | clean at both levels | partition: 30 clock segments below M5 (open); top: 15 below M6 (open); no unpadded cell and no wire on a reserved track at either level | `clean-18` (`scripts/rules_check.tcl`) |
| Scan shift | every chain | partition: 4 chains pass; top: all 20 chains pass, on the routed netlists | `clean-18` |
| Mutants | 26 of 30, 14 of 20 in control | top: 30 of 30, 20 of 20; partition: 29 of 30, 20 of 20 (the survivor is judged unobservable at the ports, `runs/release.rst`) | sign-off of each level, `clean-18` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | sign-off of the top, `clean-17` |

## Status

Closed:

* specification (`doc/plan.rst`, `doc/interface.rst`), the design review
  table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`, with the pin tables written by
  `scripts/pin_table.py` from the top's database);
* the whole RTL at full size, and a reference model with a self-checking
  testbench whose runs pass on the RTL under `signoff`; mutants and coverage;
* the four-state reset simulation and the reset edge check
  (`scripts/reset_sim.sh`);
* the DMA port under a core reset: a request is performed whole or not at
  all, checked by `+test=dma_reset` over 552 points round the acceptance of
  cluster and coefficient writes, which fails on the RTL before a922d94;
* the partition on the frozen outline, with its core at 48% of the final
  database, every input registered within 10 um of its pin, an ECO from
  sign-off's extraction and its hand-off views (`make views`);
* at the top: the clock slew limit (each coefficient SRAM has a clock
  buffer of its own), the static drop (the M8 straps reach the M7 strap
  along the notch), and the routing: the partition's abstract draws its M5
  and M6 blockages back from each edge to the partition's nearest metal, so
  the router climbs from the M4 port pins without touching them, and the
  ECO buffers outputs driven straight from a partition pin;
* `make signoff` from a clean clone and an empty build folder, which runs
  the partition's checks beside the top's build: both levels sign off in
  the release runs `clean-10` and `clean-13`, and in `clean-17` and
  `clean-18`;
* flat timing through the hierarchy in both modes at SS and FF (`make
  flat`): +33.3 ps of setup at SS and +3.3 ps of hold at FF in `clean-18`.
  The partition's timing model takes each data input's setup time at 150 ps
  of input slew and gives every data input that limit, which the top's own
  stages hold to 100 ps, and the top's ECO runs a second pass from sign-off's
  extraction of the first pass's routed result, with a 10 ps hold margin at
  the registers that the input ports reach (`runs/release.rst`);
* stage stamps that hash only what each stage reads (its scripts and the
  settings values they name, `scripts/stage_inputs.tcl`), the top's
  abstract, the rules check, the ECO and the stream on content too, and a
  temporary folder of each build's own for every tool step
  (`tests/cases/stamps_bad.sh`), and every
  port-buffer rule in `flow/port_buffers.tcl`;
* scan shift through every chain, and the project's own checks, each seen to
  fail on a bad input.

Open, each with its figure and cause in `signoff/pending` and
`runs/release.rst`:

* the rules check: 30 clock segments below M5 in the partition and 15 below
  M6 at the top in release 1.4 (`clean-18`), every one a jog of a trunk net
  inside another trunk pin's window (22 of the partition's on the register
  file gates' root nets, 10 of the top's on the partition clock driver's net
  beside the notch), traced by `scripts/rules_trace.tcl`. Release 1.2 had 43
  and 78, and `clean-16` 19 and 25 with four input registers too far from
  their pins. Cutting the partition's M4 windows to 0.3 um left 11 at its
  trunk stage in a trial on `clean-16` (`trial-16`), not committed
  (`rules_check`);
* the interface sets no time within which a request queued behind the beat
  in flight is answered while the core reset is held, so a block that
  answered none of them until the port clear would pass the bench;
* the partition's sign-off mutant run left one survivor in 30, judged
  unobservable at the ports by reasoning only (`runs/release.rst`).

## Releases

Release 1.4 is commit 5628b29, the commit of the run `clean-18` (recorded in
`runs/release.rst`): `make signoff NUM_THREADS=10 SIGNOFF_JOBS=6` in a fresh
clone of that commit, with `build/` linked to a folder that held a copy of
release 1.3's partition build and nothing else, from 01:29 to 03:11 UTC. The
partition's stages were not run again (their stamps matched); the top was
built from synthesis. It ended `SIGNOFF PASS picrite_cluster: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record` and `SIGNOFF
PASS picrite: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record`, with the project's steps at 16 passed and 2 failed (the rules
check at each level). With the release bars applied to the
same build (`signoff run signoff/picrite.toml --release -j 8`), `picrite`
ended `SIGNOFF PASS picrite: 30 passed; not applicable: frozen, antenna,
rebuilt, faults`, its 21 recorded figures equal to `runs/signoff.csv`. The
partition's bars, on an equal database, passed in `clean-17` (`SIGNOFF
PASS picrite_cluster: 29 passed`).

Release 1.3 is commit 582111b, the commit of the run `clean-17` (recorded in
`runs/release.rst`): both levels built in a fresh clone of a922d94 with
`build/` linked to an empty folder, from 22:06 UTC to 00:01 UTC, then
`make signoff NUM_THREADS=10 SIGNOFF_JOBS=6` of 582111b (testbench, model
and documents changed; no stage reads them) in the same build folder, from
00:01 to 01:17 UTC. It ended `SIGNOFF PASS picrite_cluster: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record` and `SIGNOFF
PASS picrite: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record`, with the project's steps at 12 passed and 2 failed (the rules
check at each level). With the release bars applied to the same
build (`signoff run signoff/NAME.toml --release -j 4` and `-j 6`),
`picrite_cluster` ended `SIGNOFF PASS picrite_cluster: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults` and `picrite` ended
`SIGNOFF PASS picrite: 30 passed; not applicable: frozen, antenna, rebuilt,
faults`, each with its recorded figures equal to the run's own
`runs/signoff.csv` (20 and 21 items; commit e8a56c3 holds that file).

Release 1.2 is commit c341d8d, the commit of the run `clean-13`: `make
signoff NUM_THREADS=8` in a fresh clone with `build/` linked to an empty
folder, from 17:35 to 23:05 UTC, recorded in `runs/release.rst`. It ended
`SIGNOFF PASS picrite_cluster: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record` and `SIGNOFF PASS picrite: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record`, with the project's
steps at 18 passed and 2 failed (the rules check at each level). With the
release bars applied to the same build (`signoff run signoff/NAME.toml
--release -j 4`), `picrite_cluster` ended `SIGNOFF PASS picrite_cluster: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults` and `picrite` ended
`SIGNOFF PASS picrite: 30 passed; not applicable: frozen, antenna, rebuilt,
faults`, each with its recorded figures equal to `runs/signoff.csv` (20 and
21 items). Release 1.2 has release 1.1's design, with
the content stamps, each build's own temporary folders, the rules trace,
and the top's rules check and flat timing reading the routed partition
(3c24012).

Release 1.1 is commit dcaa52c, the commit of the run `clean-10`: `make
signoff NUM_THREADS=8` in a fresh clone with `build/` linked to an empty
folder, from 19:20 to 22:10 UTC, recorded in `runs/release.rst` with each
stage's wall time, each step's verdict and the last lines of the sign-off
command at each level:

* `picrite_cluster`: `SIGNOFF PASS picrite_cluster: 27 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record`;
* `picrite`: `SIGNOFF PASS picrite: 28 passed; not applicable: lock,
  frozen, antenna, rebuilt, faults, record`;
* the project's steps: 18 passed, 2 failed (the rules check at each level,
  the open item above).

With both levels at `SIGNOFF PASS`, the release bars were applied to the
same build (`signoff run signoff/NAME.toml --release -j 4`):
`picrite_cluster` ended `SIGNOFF PASS picrite_cluster: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults` and `picrite`
ended `SIGNOFF PASS picrite: 29 passed; not applicable: lock, frozen,
antenna, rebuilt, faults`, each with its recorded figures equal to
`runs/signoff.csv` (20 and 21 items).

The remote write and read latencies, 3 and 7 cycles against 5 and 8, come
from the bench's latency run (`+test=latency`) and the throughput, 12
operations and 8 MACs per cycle, from its workload run (`+test=workload`),
both inside the sign-off of each level in `clean-10`.

Release 1.1 differs from release 1.0 (commit dc73335, run `clean-8`) in the
partition's timing model and the top's ECO; the partition is the same to
the byte. Release 1.0 passed sign-off at both levels and missed flat timing
by 25.0 ps of setup. Commits after dcaa52c change the records, documents
and pictures, and move the ECO's port-buffer rule into
`flow/port_buffers.tcl` (78126da); with that move both of the top's ECO
passes, run again on a copy of `clean-10`'s build, wrote databases equal to
`clean-10`'s byte for byte (`runs/release.rst`).

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, the partition through placement and scan stitching, early sign-off of both levels, floorplan, reset, rules and target checks with their failing cases |
| `make final views LEVEL=picrite_cluster` | the partition to GDS with its ECO stage, and its hand-off views, in `build/picrite_cluster/`; with `build/picrite_cluster/eco_rc/` holding sign-off's SS and FF extraction, the ECO repairs hold and slew from it |
| `make rules LEVEL=...` | the rules check of a routed level |
| `make abstract final LEVEL=picrite PARTITION_DB=build/picrite_cluster/6_final.odb` | the top to GDS on the routed partition's abstract, with two ECO passes: the first repairs from sign-off's extraction of the routed top in `build/picrite/eco_rc/`, the second from its extraction of the first pass's result in `build/picrite/eco_rc2/` (`make final ECO=1` stops after the first) |
| `make flat LEVEL=picrite` | flat timing through the hierarchy, both modes at SS and FF, with insertion and skew over every register |
| `make signoff` | both levels from a clean checkout to GDS with their hand-off views, the sign-off command on each (the partition's beside the top's build), the rules check, flat timing, scan shift, reset and target checks (at 8 threads on this kind of machine: 2 h 28 min for `clean-12` and 2 h 50 min for `clean-10`, 5 h 30 min for `clean-13` on another processor beside a second build; 5 h 02 min for a run of 6badc76 on a slower machine) |
| `signoff run signoff/picrite.toml --only lock,design,bench` | the testbench under the sign-off tool |
| `scripts/reset_sim.sh` | the four-state reset simulation and the reset edge check |
| `tests/cases/rules_bad.sh` | the rules check on its clean and bad cases |
| `tests/cases/stage_inputs_bad.sh` | the stage input search on stage scripts it must refuse |
| `tests/cases/stamps_bad.sh` | stages run through make with stand-in tools: redone on a change of an input's content and not on a touch, each tool step in a temporary folder of its own build |
| `make views LEVEL=...` | the hand-off views of a level in `build/LEVEL/views/`, with a manifest |
| `openroad -exit scripts/scan_ports_check.tcl` | the structural proof behind the scan ports' func-mode false paths |
| `python3 scripts/run_summary.py --log LOG --build BUILD` | a `make signoff` run's summary for its record: stage times, step verdicts, the sign-off command's last lines |
| `python3 scripts/ir_stages.py build/signoff/picrite/ir --rerun --maps DIR` | the top's static drop split by grid stage from sign-off's own solution |

Make `build/` a link to a folder outside the checkout to keep results
between clones. Each stage reruns only when the content of its inputs
changes: its script and the scripts it sources, the settings values they
name and the files those values name (`scripts/stage_inputs.tcl`), so an
edit to one setting reruns from the first stage that reads it. A file that a
stage reads by a name it builds, such as the partition's clock insertion,
is named by a setting or passed by make, and the search refuses a path built
on a settings folder.
`build/LEVEL/stamps/NAME.inputs` lists what a stage's stamp hashed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings per level, the sequencer pin order |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | plan, interface, design review, pictures |
| `runs/` | run table and records |
