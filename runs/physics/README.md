# Network training and physics run

Each image has its own networks. The shipping image keeps the 12-input fitter of release 1.0 in
`model/krump/data/weights.npz`, whose images are `rtl/gen/fit_*.mem` (layout 0). The upgrade
image's 13-input fitter and classifier are in `model/krump/data/weights_upgrade.npz`, with images in
`rtl/gen/upgrade/*.mem` (layout 1). `make weights` trains the upgrade networks
(`python -m krump.train --upgrade`) and then writes the images and page files of both images
(`python -m krump.export`). The release-1.0 weights are not trained again, so the shipping image
keeps its function bit for bit. The figures in `figures.md` and `figures.json` come from
`make physics` (`python -m krump.physics`), and the release-1.0 figures that they are shown beside
are kept in `figures_release_1_0.json`. Training, cut tuning and test use the disjoint seed ranges
of `model/krump/seeds.py`, and each seed is one generator run of 2000 slots at nominal occupancy.

## Training of release 1.0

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

## Upgrade networks of release 1.1

The upgrade networks take `x[12]`, the stereo occupancy, as a 13th input (Specification, section
4.5) and are trained with the seeds, sample split, optimiser and classifier restarts of release
1.0. S_CUT is tuned by the rule of section 9, which now compares two fitters: a vertex candidate
that the release-1.0 shipping fitter accepts is kept when it passes the upgrade fitter's own
|z0| cut and the score cut.

The first training started the 13-input fitter from random weights, as release 1.0 did. Its z0
was as good as the shipping fitter's (7.57 cm RMS on the test runs against 7.65 cm), but the two
fitters disagreed at the Z_CUT edge. The upgrade fitter alone kept only 97.4% of the shipped
vertex candidates on the tuning runs, below the keep target of 98.5%, so no S_CUT met the rule.
The trainer fell back to S_CUT 0 and the upgrade rejected 4.8% of the shipped fakes:

    train: S_CUT 0: tuning keep 0.9740, fake rejection 0.0451
    train: restarts reject [0.0451, 0.0451, 0.0451, 0.0451], kept S_CUT 0

The upgrade fitter therefore starts as the release-1.0 fitter, with zero weights on `x[12]`, and
takes only the 30 quantisation-aware epochs of the schedule. It then agrees with the shipping
fitter's cut on 99.7% of the shipped vertex candidates, and the classifier restarts give S_CUT 89:

    train: S_CUT 89: tuning keep 0.9858, fake rejection 0.4540
    train: restarts reject [0.454, 0.4505, 0.4454, 0.4221], kept S_CUT 89

| upgrade fitter | keep by the z0 cut alone (tuning) | S_CUT | bar (a) (test) | bar (b) (test) |
|---|---|---|---|---|
| trained from random weights | 97.4% | 0 | 97.7% | 4.8% (missed) |
| started as the release-1.0 fitter (committed) | 99.7% | 89 | 98.3% | 45.3% |

The training took 173 s on one core, and `model/krump/data/training_upgrade.json` holds its
record. A second run gave a byte-identical weight file. The figures of both rows come from `python -m krump.physics` on the working tree on
4e341a6, the first row with `--upgrade-weights` naming the first training's weight file.

Both trainings give the same classifier, because its training does not depend on the fitter.
Taken by the score alone, it rejects 50% of the shipped fakes on the tuning runs at 98.5% keep
(S_CUT 93), against 45% for the 12-input classifier of release 1.0, so `x[12]` helps the
classifier. The 0.3% of shipped vertex candidates on which the two fitters still disagree costs
four units of the cut (S_CUT 89), and that takes most of the gain back.

## Results

Both upgrade bars are met on the test runs with the release-1.1 networks. The upgrade keeps
98.3% of the vertex tracks that the release-1.0 shipping decision accepts (bar 97%) and rejects
45.3% of the fakes that it passes (bar 40%). Release 1.0 gave 98.3% and 45.8%. See `figures.md`
for the full table.

The shipping vertex-track efficiency is 42.3%. Only 44.7% of the vertex tracks get a built
candidate, and 94.6% of those pass. At nominal occupancy about 64% of the finder's selections are
fakes and about 61% of all selections are dropped as busy, so most tracks are lost before the
networks see them. The z0 resolution of vertex tracks is 7.6 cm RMS, which the stereo geometry
bounds: at tan(alpha) = 0.05 one cell of wire position is 24 to 32 cm of z.

Not run: occupancies other than nominal, other keep targets or fine-tuning lengths, and any
hardware. The RTL engines are compared with these weights only through the unit and pin benches'
vectors.
