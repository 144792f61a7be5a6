Partition ECO and sign-off, and the second routed top
=====================================================

Runs ``eco-cluster-1`` (commit 0eba1c1 for the ECO stage, 060b95e for the
record) and ``route-top-2`` (commit named in the run table), 8 threads.

Why the flow read hold better than sign-off
-------------------------------------------

``route-cluster-3`` left hold at -8.6 ps in sign-off where the flow's own
final report read -0.1 ps. Both time the same database with the same SDC, and
the SPEF that sign-off extracts read into the flow's session gave the same
-0.1 ps. The difference was the order of reading: the SDC's port budgets
count from the register nearest the mean clock arrival, chosen when the SDC
is read, and the flow read the SDC before the parasitics, so it chose that
register from an unextracted tree. Read after the parasitics, the ECO
session chose sign-off's register (``regfile.gen_register[14].value[3]``) and
read the routed partition as sign-off did::

  eco: before, worst setup slack 6.2 ps, worst hold slack -8.7 ps

The ECO stage, the final stage and the top's final stage now read the SDC
after the parasitics.

ECO rounds
----------

All rounds started from ``route-cluster-3``'s ``5_route.odb`` with sign-off's
SS and FF extraction of its final database.

============ ============================================================
Hold margin  Result
============ ============================================================
15 ps        799 delay cells (+2.1% area) for 966 endpoints; the router
             stood at 63 violations on 1,597 rerouted nets after seven
             passes, and the run was stopped
6 ps         two delay cells and two slew buffers, eight nets rerouted to
             zero violations; sign-off then passed hold and slew, and failed
             setup by 17.5 ps at SS on 4 endpoints from ``dma_in_valid``,
             where a delay cell (142.9 ps at SS) went on a net whose hold
             stood at +4.2 ps. The ECO session had read that path's setup
             as +0.7 ps after the insertion; the cell's routed wire was not
             in it.
6 ps, with   no repair at all: the setup guard stopped every hold repair,
guard 30 ps  the inputs' too (RSZ-0064, -8.7 ps left)
3 ps         two delay cells on the ``rd_in_data`` paths and two slew
             buffers, eight nets rerouted to zero violations in 18 passes
             (``eco-cluster-1``)
============ ============================================================

``eco-cluster-1``'s final stage reported::

  final: clock clk at ss: 2073 registers, insertion 218.1 ps, earliest 191.1 ps, mean 205.7 ps, skew 27.0 ps
  final: clock clk at ff: 2073 registers, insertion 130.1 ps, earliest 108.6 ps, mean 120.4 ps, skew 21.5 ps
  worst slack max 6.2, worst slack min 2.6 (flow's extraction)

Sign-off of the partition
-------------------------

The full ``signoff run signoff/picrite_cluster.toml`` of ``eco-cluster-1``
ended ``SIGNOFF PASS picrite_cluster: 27 passed``, with frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. Its figures, in
``runs/signoff.csv``:

====================== =====================================================
Item                   Result
====================== =====================================================
setup, func, SS        +6.2 ps, ``rd_in_data[28]`` into a return buffer entry
hold, func             +1.9 ps worst over the corners
clocks                 2,075 clock pins on the tree; port skew 13.9 ps at SS
                       (limit 58.1 ps); clock pin slew 23.1 ps at TT
static drop            0.258% on VDD, 0.255% on VSS (1.63 mV; limit 0.5%)
power                  12.85 mW on the workload at SS; the SRAMs' share is
                       the specification's 2 mW each (estimate)
placement              core 7,814.2 um2, die 8,204.0 um2; taps within 12.4 um
routing, DRC, LVS      pass (LVS traces the GDS's metal to the cells' pins:
                       the kit has no LVS deck)
====================== =====================================================

After the ECO, on its final database: the scan shift simulation passed on all
four chains (519, 518, 518 and 518 flops), and the rules check failed as
before on 159 clock segments below M5, with no unpadded cell and no signal
wire on a reserved track.
