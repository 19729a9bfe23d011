# Table-load and weight-page vectors, upgrade image

These files are written by `python3 tb/unit/tables/gen_tables.py` (or `make tables-vectors`),
together with `../tables/`, and are read by the upgrade run of the engine table bench
(`make test-unit-tables`). The target first regenerates both folders into
`build/verif_tables/cases` and fails on any difference. Regenerate and commit them whenever the
weight images in `rtl/gen/upgrade` or `../network_upgrade.hex` change.

The run drives the 13-input fitter and the classifier with the same candidates. Weight set A is
the EBR initial value of both pages (`rtl/gen/upgrade`, layout 1). Set B replaces page 1 and set C
then replaces page 0. Both are drawn from seed 2602 as the shipping sets are drawn from seed 2601,
and they differ from the values they replace in every weight and every activation entry, in both
address halves of every table (Specification, sections 4.7, 4.8 and 8.3).

| file | contents |
|---|---|
| `load_page1.txt` | register writes `address data` (32-bit hex each) that load page 1 of every fitter and classifier table with set B in layout 1, in the table-window format of Specification, section 8.1 |
| `load_page0.txt` | the same for page 0 with set C |
| `plan.txt` | each load list and the local slot from which the bench writes it, one entry per clk_sys cycle |
| `candidates.hex` | one candidate per line: `e page x0 .. x12 z0 theta score`, the results the model gives for the page the candidate carries and the set that page holds at its hand-off |

The first line of each load list names layout 1 and the upgrade image, so both lists are page
files in the sense of Specification, section 8.3. The generator hands them to the model's loader
and requires it to take every write for VERSION 0x81000001 and to refuse the file for the
shipping image's 0x00000001 before any write.

The candidate stream has the shape of the shipping one: both pages on set A, page 0 while page 1
loads, page 1 alone, pages alternating 8 slots apart, random pages and gaps and pairs, page 1
while page 0 loads, and both pages after that. Every fourth candidate has uniform random inputs,
with `x12` drawn from the whole 10-bit range although the builder gives only -240..240, and the
last two have every input at -512 and at 511. The generator requires that moving `x12` by 256
changes each of z0, theta and score for at least 60 % of the candidates, so an engine that drops `x[12]`
cannot pass.

The bench drives `x12_in` as the occupancy receiver does. It holds `x12` of event slot `e` from
the end of clk100 phase 3 of `e + 22` until the end of phase 3 of `e' + 18`, where `e'` is the
next candidate, and carries a random value in the other slots. Because the value is held around
cycle 12, this run does not show the exact cycle in which the engines take `x[12]`. The fitter and
classifier benches check that with `+x12_window=cycle`.
