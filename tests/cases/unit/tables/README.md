# Table-load and weight-page vectors

These files are written by `python3 tb/unit/tables/gen_tables.py` (or `make tables-vectors`) and
read by the shipping run of the engine table bench (`make test-unit-tables`), which first
regenerates them into `build/verif_tables/cases/tables` and fails on any difference. Regenerate and
commit them whenever the weight images in `rtl/gen` or `../network.hex` change.

The shipping image has no classifier, so its run checks the 12-input fitter only and skips the
classifier writes of the load lists. The classifier entries and the score column are those of the
release-1.0 12-input classifier and are kept so that the files stay as they were at release 1.0.
The upgrade image's run reads `../tables_upgrade`.

Weight set A is the EBR initial value of both pages. Set B replaces page 1 and set C then replaces
page 0. Both are drawn from seed 2601 and differ from the values they replace in every weight and
every activation entry, in both address halves of every table (Specification, sections 4.7, 4.8
and 8.3).

| file | contents |
|---|---|
| `load_page1.txt` | register writes `address data` (32-bit hex each) that load page 1 of every fitter and classifier table with set B, in the table-window format of Specification, section 8.1 |
| `load_page0.txt` | the same for page 0 with set C |
| `plan.txt` | each load list and the local slot from which the bench writes it, one entry per clk_sys cycle |
| `candidates.hex` | one candidate per line: `e page x0 .. x11 z0 theta score`, the results the model gives for the page the candidate carries and the set that page holds at its hand-off |

The candidate stream starts with both pages on set A, runs page 0 while page 1 loads, then page 1
alone, pages alternating 8 slots apart, random pages and gaps and pairs, then page 1 while page 0
loads, and both pages after that. Every load starts after the last candidate on its page has left
the engine and ends before the next one is handed off.
