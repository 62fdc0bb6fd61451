Physics performance from the model
==================================

These notes give the tau efficiency and the electron and jet rejection of the image's algorithm, as computed by the bit-exact model on generated events. The generator and its object kinds are described in the model notes. The figures show what the fixed-point algorithm does with the default cuts on our own simplified showers, not what a detector will measure, and they should be read that way.

Samples
-------

We ran 10,000 events of each kind (1-prong taus, 3-prong taus, electrons and QCD jets), one object per event, at mu = 60. The true visible E_T is uniform from 15 to 100 GeV, and the object is placed uniformly in 2 ≤ η < 14 and 2 ≤ φ < 30 (EM2 cell units). The events go through the full model path: lane frames with CRC, the deskew read, decode with the per-cell gains, seeds, windows, pileup densities from the running medians and the cuts.

The tables were made by this command, which took 2 min 15 s:

.. code-block:: text

   PYTHONPATH=model python3 -m taumodel physics --events 10000 --mu 60

The run sets et_min to zero and applies each E_T threshold afterwards to the model's E_T, which is the same decision the cut makes. The other cuts are the defaults (calib 1400, iso_max 64, emf_min 13, emf_max 243, seed threshold 15). An object counts as found when a seed lies within two EM2 cells of it in η and φ, and the highest-E_T such seed is used. The first eight events of each sample run with an empty pileup history, as the image does after its warm-up.

Efficiency and rejection
------------------------

The fraction of all generated objects with a passing candidate, for each E_T threshold. Rejection is the inverse of that fraction.

===================  ===========  ===========  ========  =======  =============  ==================
E_T threshold (GeV)  1-prong tau  3-prong tau  electron  QCD jet  jet rejection  electron rejection
===================  ===========  ===========  ========  =======  =============  ==================
10                   0.516        0.264        0.015     0.072    14             68
15                   0.516        0.264        0.015     0.071    14             68
20                   0.514        0.263        0.013     0.068    15             75
25                   0.507        0.261        0.011     0.061    17             95
30                   0.491        0.257        0.008     0.051    20             128
40                   0.443        0.241        0.004     0.027    37             286
50                   0.382        0.210        0.001     0.010    100            909
60                   0.312        0.170        0.000     0.004    270            2500
===================  ===========  ===========  ========  =======  =============  ==================

At the default threshold of 20 GeV (et_min = 100) the efficiency rises with the true E_T as below.

==============  ===========  ===========  ========  =======
true E_T (GeV)  1-prong tau  3-prong tau  electron  QCD jet
==============  ===========  ===========  ========  =======
15 to 20        0.000        0.000        0.021     0.000
20 to 25        0.030        0.002        0.070     0.000
25 to 30        0.187        0.023        0.058     0.002
30 to 40        0.356        0.076        0.030     0.017
40 to 60        0.592        0.251        0.005     0.058
60 to 80        0.665        0.383        0.000     0.102
80 to 100       0.685        0.447        0.000     0.118
==============  ===========  ===========  ========  =======

Where the losses are
--------------------

===========  ======  ==================  ==========================
object       seeded  passes iso and emf  E_T / true E_T (mean, rms)
===========  ======  ==================  ==========================
1-prong tau  0.673   0.516               0.96, 0.12
3-prong tau  0.413   0.264               0.88, 0.08
electron     0.969   0.015               1.15, 0.10
QCD jet      0.179   0.072               0.49, 0.14
===========  ======  ==================  ==========================

- Seeding on EM2 alone loses a third of the 1-prong taus and more than half of the 3-prong taus. These are decays whose charged pions shower late and leave no EM2 cell above 3 GeV. A hadronic seed path would recover them, and it is outside the specification.
- The isolation cut is the main loss at low E_T. The ring holds up to 46 EM cells, and below about 40 GeV the pileup left after subtraction is a large share of the ratio.
- Electrons are rejected by emf_max, since their hadronic core is pileup alone. The 1.5 % that pass are low-E_T electrons whose hadronic core has an upward pileup fluctuation.
- Jets fail mostly at seeding (their energy is spread and mostly hadronic) and at isolation.
- The E_T scale is set for 1-prong taus. Electrons read 15 % high and jets about half, because calib corrects for the tau's leakage out of the core.

Pileup subtraction bias
-----------------------

The grid floors every cell to 200 MeV, while the quiet sums keep 25 MeV, so the density sits above the mean of the floored grid cells by up to half an LSB per cell. We measured the core left after subtraction, before the clamp at zero, on pileup-only events at mu = 60. The run takes events 20 to 59 of a 60-event sample and every seed position with 2 ≤ η < 14 and 2 ≤ φ < 30:

.. code-block:: text

   PYTHONPATH=model python3 -m taumodel physics --pileup-bias --events 60 --mu 60

=====  ===================  =========  =======
group  mean residual (LSB)  rms (LSB)  windows
=====  ===================  =========  =======
EM     −9.9                 4.8        13440
HAD    −2.1                 3.6        13440
=====  ===================  =========  =======

The EM core is therefore over-subtracted by about 2 GeV and the hadronic core by 0.4 GeV, which lowers the tau E_T and raises the isolation ratio at low E_T. The residual also holds the difference in pileup between the EM layers, which one EM density per region cannot follow. Rounding the grid energy to nearest instead of down would remove most of the floor's share, and it is an open point for the specification.
