Physics performance from the model
==================================

These notes give the tau efficiency and the electron and jet rejection of the image's algorithm, as computed by the bit-exact model on generated events. The generator and its object kinds are described in the model notes. The figures show what the fixed-point algorithm does with the default cuts on our own simplified showers, not what a detector will measure, and they should be read that way.

Samples
-------

We ran 10,000 events of each kind (1-prong taus, 3-prong taus, electrons and QCD jets), one object per event, at mu = 60. The true visible E_T is uniform from 15 to 100 GeV, and the object is placed uniformly in 2 ≤ η < 14 and 2 ≤ φ < 30 (EM2 cell units). The events go through the full model path: lane frames with CRC, the deskew read, decode with the per-cell gains, seeds, windows, pileup densities from the running medians and the cuts.

The tables were made by this command, which took about 2 min 30 s:

.. code-block:: text

   PYTHONPATH=model python3 -m taumodel physics --events 10000 --mu 60

The run sets et_min to zero and applies each E_T threshold afterwards to the model's E_T, which is the same decision the cut makes. The other cuts are the defaults (calib 1400, iso_max 64, emf_min 13, emf_max 243, seed threshold 15). An object counts as found when a seed lies within two EM2 cells of it in η and φ, and the highest-E_T such seed is used. The first eight events of each sample run with an empty pileup history, as the image does after its warm-up.

Efficiency and rejection
------------------------

The fraction of all generated objects with a passing candidate, for each E_T threshold. Rejection is the inverse of that fraction.

===================  ===========  ===========  ========  =======  =============  ==================
E_T threshold (GeV)  1-prong tau  3-prong tau  electron  QCD jet  jet rejection  electron rejection
===================  ===========  ===========  ========  =======  =============  ==================
10                   0.451        0.182        0.035     0.041    24             28
15                   0.451        0.182        0.035     0.041    24             28
20                   0.450        0.182        0.035     0.040    25             29
25                   0.448        0.181        0.029     0.037    27             35
30                   0.439        0.179        0.023     0.032    32             43
40                   0.406        0.172        0.012     0.020    49             81
50                   0.361        0.155        0.007     0.010    104            149
60                   0.305        0.132        0.003     0.004    286            385
===================  ===========  ===========  ========  =======  =============  ==================

At the default threshold of 20 GeV (et_min = 100) the efficiency rises with the true E_T as below.

==============  ===========  ===========  ========  =======
true E_T (GeV)  1-prong tau  3-prong tau  electron  QCD jet
==============  ===========  ===========  ========  =======
15 to 20        0.005        0.000        0.131     0.000
20 to 25        0.064        0.005        0.142     0.003
25 to 30        0.190        0.020        0.094     0.002
30 to 40        0.310        0.062        0.073     0.017
40 to 60        0.506        0.162        0.017     0.044
60 to 80        0.563        0.263        0.005     0.057
80 to 100       0.617        0.316        0.000     0.058
==============  ===========  ===========  ========  =======

Where the losses are
--------------------

===========  ======  ==================  ==========================
object       seeded  passes iso and emf  E_T / true E_T (mean, rms)
===========  ======  ==================  ==========================
1-prong tau  0.683   0.451               1.03, 0.12
3-prong tau  0.428   0.182               0.94, 0.08
electron     0.975   0.035               1.23, 0.10
QCD jet      0.193   0.041               0.54, 0.15
===========  ======  ==================  ==========================

- Seeding on EM2 alone loses a third of the 1-prong taus and more than half of the 3-prong taus. These are decays whose charged pions shower late and leave no EM2 cell above 3 GeV. A hadronic seed path would recover them, and it is outside the specification.
- The isolation cut is the main loss at low E_T. The ring holds up to 46 EM cells, and below about 40 GeV the pileup left after subtraction is a large share of the ratio.
- Electrons are rejected by emf_max, since their hadronic core is pileup alone. The 3.5 % that pass are low-E_T electrons whose hadronic core has an upward pileup fluctuation. The default cuts were chosen before the grid energy was rounded, and they have not been tuned since.
- Jets fail mostly at seeding (their energy is spread and mostly hadronic) and at isolation.
- The E_T scale is set for 1-prong taus. Electrons read 23 % high and jets about half, because calib corrects for the tau's leakage out of the core.

Pileup subtraction bias
-----------------------

The grid rounds every cell to 200 MeV, while the quiet sums keep 25 MeV. We measured the core left after subtraction, before the clamp at zero, on pileup-only events at mu = 60. The run takes events 20 to 59 of a 60-event sample and every seed position with 2 ≤ η < 14 and 2 ≤ φ < 30:

.. code-block:: text

   PYTHONPATH=model python3 -m taumodel physics --pileup-bias --events 60 --mu 60

=====  ===================  =========  =======
group  mean residual (LSB)  rms (LSB)  windows
=====  ===================  =========  =======
EM     -0.8                 5.5        13440
HAD    0.4                  3.8        13440
=====  ===================  =========  =======

With the grid energy floored instead of rounded, the same run gave a mean residual of -9.9 LSB for EM and -2.1 LSB for HAD, which took 2 GeV from every EM core. Rounding removed it. What remains is the spread of the pileup itself and the difference between the EM layers, which one EM density per region cannot follow.
