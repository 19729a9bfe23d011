# Network training and physics run

The committed weights in `model/krump/data/weights.npz` and the images in `rtl/gen/*.mem` come
from `make weights`, which runs `python -m krump.train` and then `python -m krump.export`. The
figures in `figures.md` and `figures.json` come from `make physics` (`python -m krump.physics`)
at commit `722d675` (the weights were trained at `a31ba87`; the model change since then only affects store entries over 1,000 slots old). Training, cut tuning and test use the disjoint seed ranges of
`model/krump/seeds.py`, and each seed is one generator run of 2000 slots at nominal occupancy.

## Training

`python -m krump.train` collects about 73,500 built candidates from the 150 training runs and
24,300 from the 50 tuning runs, trains both networks with the integer formats in the loop, and
took 270 to 375 s on one core. `model/krump/data/training.json` holds its record. A second run
from scratch gave bit-identical weights.

The fitter was insensitive to the activation-table scale. With scales from 32 to 256 address
units per tanh unit, the vertex z0 RMS on the tuning runs stayed between 7.4 and 7.7 cm, so 64
was kept. The classifier was not insensitive, as the table below shows. The rejection is that of
fakes passing the shipping cut at 98.5% keep of shipped vertex candidates on the tuning runs, in
float, measured before the section 9 truth rule changed to the hit rule. The scale 32 was kept.

| classifier table scale | 16 | 32 | 48 | 64 | 128 | 256 |
|---|---|---|---|---|---|---|
| fake rejection | 0.40 | 0.51 | 0.48 | 0.46 | 0.40 | 0.26 |

Repeated trainings of the 12-8-8-1 classifier from different starting points spread by several
points of rejection (0.35 to 0.45 seen). The trainer therefore tries four starting points and
keeps the one with the highest rejection on the tuning runs (0.4205 to 0.4504 in the committed
run, S_CUT = 93 from the best). A 32-hidden float classifier reached about 0.58, so the
specified network size limits the rejection.

The first trained set labelled candidates by cell distance. After the specification changed the
fake definition to the hit rule (a candidate is true when one track made at least two of its
counted axial records), the networks were retrained with the hit rule, and the physics figures
use it too.

## Results

Both upgrade bars are met on the test runs: the upgrade keeps 98.3% of the vertex tracks that
the shipping decision accepts (bar 97%) and rejects 45.3% of the fakes that it passes (bar 40%).
See `figures.md` for the full table.

The shipping vertex-track efficiency is 42.2%. Only 44.6% of the vertex tracks get a built
candidate, and 94.6% of those pass. At nominal occupancy about 64% of the finder's selections are
fakes and about 61% of all selections are dropped as busy, so most tracks are lost before the
networks see them. The z0 resolution of vertex tracks is 7.6 cm RMS, which the stereo geometry
bounds: at tan(alpha) = 0.05 one cell of wire position is 24 to 32 cm of z.

Not run: occupancies other than nominal, and any hardware. The RTL engines have not been
compared with these weights here.
