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

Both levels pass the `signoff` command, each in its own run, but release
1.0 is not made and two of the project's own checks stay open. The
partition `picrite_cluster` signs off from a clean clone: one
`make signoff NUM_THREADS=8` on commit ab99489 with an empty build folder
(run `clean-4`, `runs/release.rst`) ended `SIGNOFF PASS picrite_cluster: 27
passed`, the lock check being not applicable outside the project's own
folder. The top level `picrite`, rebuilt on that partition in the cached
build with the partition abstract's M5 and M6 blockages drawn back from its
edges and the ECO's output rule (run `eco-top-5`, commit b7a8630), ended
`SIGNOFF PASS picrite: 29 passed`. Open: flat timing (-25.0 ps of func
setup at SS on 2 paths into partition inputs) and the rules check (clock
segments below the trunk layers at both levels). The release run
`clean-7`, `make signoff` from a clean clone of b7a8630, had not ended when
these figures were written.

## RTL freeze

The RTL is frozen. The partition's die is 92.544 x 92.880 um (8,595 um2)
with its core sized for 48% utilization of the final database. The top's die
is 330.624 x 220.416 um (72,875 um2) with its north-east corner notched by
115.718 x 88.166 um, the outline (0, 0), (330.624, 0), (330.624, 132.250),
(214.906, 132.250), (214.906, 220.416), (0, 220.416) in um. `doc/plan.rst`
derives both.

## Targets and results

The partition's figures are from `clean-4` (commit ab99489, clean clone and
empty build folder), which reproduced `eco-cluster-2` exactly; the top's from
`eco-top-5` (commit b7a8630, cached build on that partition), its sign-off,
flat timing, `scripts/targets.py`, the rules check and the scan shift
simulation. The SRAM timing rests on the kit's typical-only views, so every
slack figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps | slack >= 0 at 1162.5 ps | partition: +11.1 ps in sign-off; top: +31.8 ps in sign-off; flat: -25.0 ps at SS on 2 func paths into partition inputs (open), where the partition model reads no input slew | `clean-4`, `eco-top-5` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | partition: +5.6 ps in sign-off; top: +3.1 ps at FF in sign-off; flat: +4.6 ps at FF | `clean-4`, `eco-top-5` |
| Throughput | 12 operations, 8 MACs per cycle | 12, 8 | bench `+test=workload` in sign-off, `clean-4` |
| Remote write latency | at most 5 cycles | 3 cycles | bench `+test=latency` in sign-off, `clean-4` |
| Remote read latency | at most 8 cycles | 7 cycles | same |
| Partition size | about 26,000 cells (ceiling 52,000) | 26,423 synthesized, 27,097 placed | `clean-4` |
| Partition outline | at most 8,800 um2 | 8,595 um2 | `clean-4` |
| Partition utilization | 48% | 48.11% at the final database | `scripts/targets.py` on the build of `eco-top-5` |
| Input registers | within 10 um of their pin | 471 of 471, worst 8.78 um | `scripts/targets.py` on the build of `eco-top-5` |
| Top outline | 1.5:1, notch 35% x 40%, at most 75,000 um2 | 330.624 x 220.416 um, 72,875 um2 | `eco-top-5` |
| Plain top channels | at most 12 um | 11.568 um (C0 to C2), 11.904 um (C2 to C3) measured; 11.962 um between C3 and the notch by the floorplan's arithmetic (`doc/plan.rst`) | `scripts/targets.py` on the build of `eco-top-5` |
| Skew and insertion | 100 ps, 595 ps through the hierarchy | partition alone 40.9 ps and 240.1 ps at SS (budget 50 and 260 ps); flat: 10,811 registers, insertion 337.7 to 400.5 ps, skew 62.9 ps at SS | `clean-4`, `eco-top-5` |
| Clock slew | 60 ps at TT | partition 24.6 ps; top 34.7 ps (85.4 ps in `eco-top-2`) | `clean-4`, `eco-top-5` |
| Routing | no violation | partition: 0, routing, DRC and LVS pass; top: 0 after the detailed route and after the ECO, routing, DRC and LVS pass (89 after the ECO in `eco-top-3`) | `clean-4`, `eco-top-5` |
| SLVT share | at most 25% | 0.67% of the partition, 0.10% of the top's own cells, 0.60% of the block (124,014 cells) | `scripts/targets.py` on the build of `eco-top-5` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.25% VDD, 0.27% VSS (1.71 mV); top 2.02% on VDD (12.7 mV) and 2.46% on VSS (15.5 mV); 2.54% on VDD in `eco-top-2` | `clean-4`, `eco-top-5` |
| Power (workload) | none set | partition 12.88 mW at SS, SRAMs at the specification's estimate; top 70.51 mW with the partitions and SRAMs (estimate) | `clean-4`, `eco-top-5` |
| Rules check | clean at both levels | partition: 43 clock segments below M5 (open); top: 52 below M6 (open); no unpadded cell and no wire on a reserved track at either level | `clean-4`, `eco-top-5` (`scripts/rules_check.tcl`) |
| Scan shift | every chain | partition: 4 chains pass; top: all 20 chains pass, on the routed netlists | `clean-4`, `eco-top-5` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off of the top, `eco-top-5` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | sign-off of the top, `eco-top-5` |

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
* the partition on the frozen outline, with its core at 48% of the final
  database, every input registered within 10 um of its pin, an ECO from
  sign-off's extraction and its hand-off views (`make views`), signed off in
  the clean run `clean-4`;
* at the top: the clock slew limit (each coefficient SRAM has a clock
  buffer of its own), the static drop (the M8 straps reach the M7 strap
  along the notch), and the routing: the partition's abstract now draws its
  M5 and M6 blockages back from each edge to the partition's nearest metal,
  so the router climbs from the M4 port pins without touching them (0
  violations after the detailed route and the ECO, where `eco-top-3` had 89),
  and the ECO buffers outputs driven straight from a partition pin. The top
  signs off in `eco-top-5`;
* `make signoff` from a clean clone and an empty build folder, which runs
  the partition's checks beside the top's build;
* scan shift through every chain, and the project's own checks, each seen to
  fail on a bad input.

Open, each with its figure and cause in `signoff/pending` and
`runs/release.rst`:

* flat timing: -25.0 ps of func setup at SS on 2 paths into partition
  inputs in `eco-top-5` (-17.3 ps on 3 in `eco-top-3`), where the top's
  sign-off reads +31.8 ps, since the partition's timing model takes its setup
  times at no input slew while the top drives 611 of its 1,548 data inputs
  at over 120 ps. A model with a 150 ps input slew limit met flat timing
  (+13.6 ps) in a trial and missed the limit on 4 inputs (`flat_timing`);
* the rules check: 43 clock segments below M5 in the partition and 52 below
  M6 at the top (`rules_check`), after three attempts (trunk alone, straps
  spread, lower layers blocked but for pin windows);
* release 1.0: the clean run `clean-7` of commit b7a8630 had not ended when
  these figures were written; its record goes to `runs/release.rst`;
* stage stamps that hash only what each stage reads (a settings file or the
  partition's abstract still reruns its whole level), the port-buffer rule of
  the ECO still apart from `flow/port_buffers.tcl`, and a comment line twice
  in `flow/top_floorplan.tcl`'s pin loop.

## Release 1.0

Not made yet. Release 1.0 is to be the commit whose `make signoff` from a
clean clone with an empty build folder gives the README's figures. The runs
so far are in `runs/release.rst`: `clean-4` (commit ab99489) rebuilt and
signed off the partition exactly as `eco-cluster-2` and was stopped in the
top's detailed route; `clean-5` and `clean-6` stopped on the changes that
`eco-top-4` called for; `clean-7` (commit b7a8630) is the candidate. The
remote write and read latencies (3 and 7 cycles) come from the bench's
latency run and the throughput (12 operations and 8 MACs per cycle) from its
workload run, both inside the sign-off of each level in `clean-4` and
`eco-top-5`.

## After the candidate's commit

Commits after b7a8630 change `scripts/rules_check.tcl` (it reads the
reserved-track openings of the drawn-back abstract) and the records; no
stage of the flow.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, the partition through placement and scan stitching, early sign-off of both levels, floorplan, reset, rules and target checks with their failing cases |
| `make final views LEVEL=picrite_cluster` | the partition to GDS with its ECO stage, and its hand-off views, in `build/picrite_cluster/`; with `build/picrite_cluster/eco_rc/` holding sign-off's SS and FF extraction, the ECO repairs hold and slew from it |
| `make rules LEVEL=...` | the rules check of a routed level |
| `make abstract final LEVEL=picrite PARTITION_DB=build/picrite_cluster/6_final.odb` | the top to GDS on the routed partition's abstract, with its ECO stage as at the partition (`build/picrite/eco_rc/`) |
| `make flat LEVEL=picrite` | flat timing through the hierarchy, both modes at SS and FF, with insertion and skew over every register |
| `make signoff` | both levels from a clean checkout to GDS with their hand-off views, the sign-off command on each (the partition's beside the top's build), the rules check, flat timing, scan shift, reset and target checks (about four hours at 8 threads) |
| `signoff run signoff/picrite.toml --only lock,design,bench` | the testbench under the sign-off tool |
| `scripts/reset_sim.sh` | the four-state reset simulation and the reset edge check |
| `tests/cases/rules_bad.sh` | the rules check on its clean and bad cases |
| `make views LEVEL=...` | the hand-off views of a level in `build/LEVEL/views/`, with a manifest |
| `openroad -exit scripts/scan_ports_check.tcl` | the structural proof behind the scan ports' func-mode false paths |
| `python3 scripts/ir_stages.py build/signoff/picrite/ir --rerun --maps DIR` | the top's static drop split by grid stage from sign-off's own solution |

Make `build/` a link to a folder outside the checkout to keep results
between clones. Each stage reruns only when the content of its inputs
changes.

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
