EVM bars
--------

We judge the card's arithmetic by the error vector magnitude (EVM) that its fixed-point chain delivers, measured in the reference model against a float64 chain on exactly the same draws of channel, noise and data. Because both chains see the same draws, the difference per user is a stable figure even over a few thousand blocks. The bars below limit that difference for every user.

Uplink
~~~~~~

The fixed-point chain is the card's own:

- 12-bit radio samples of the pilot symbol and of 72 data vectors a block (symbols 1 to 6), quantized as in the signal levels section
- the estimator's exact sums, the QR engine's weights (``qr_weights_blocks``, sigma2 = 295, gain = 75,526) and the detector's 8-bit soft symbols
- soft symbols read as soft / (8 sqrt(170)), so that a unit-power symbol maps to 1

The reference takes the unquantized samples. Its pilot estimate is the same correlation divided by 2 sqrt(2) G_rx, and its weights are computed in float64:

==========  =====================================================
Mode        Reference weights
==========  =====================================================
MMSE        (H^H H + sigma_n^2 I)^-1 H^H, sigma_n^2 = 10^-3
ZF          (H^H H)^-1 H^H
Conjugate   diag(1 / (abs(h_u)^2 + sigma_n^2)) H^H
==========  =====================================================

EVM per user is 10 log10(sum abs(x_est - x)^2 / sum abs(x)^2) over all blocks and data vectors, with x the unit-power 256-QAM symbol. The uplink applies no gain correction, so an error in the weight scale counts against the chain.

Downlink
~~~~~~~~

The fixed-point chain takes the uplink chain's MMSE weights and runs the card's downlink units: 12-bit mantissas with a block exponent, the precoder sums W^T x on QAM levels, the global scale of each slot of 100 blocks from the weight and coefficient bounds, and the correction c b_a to 12-bit TX samples. The coefficients b_a are the calibration unit's Q3.9 table, measured from one calibration slot per segment through the array model below.

The reference precodes with the float MMSE weights of the uplink reference, the exact coefficients b_a = (r_a / t_a) / (r_0 / t_0) and the card's own slot scale, without any rounding. We give the reference the card's scale because the scale's peak bound is a design margin, not an arithmetic error. Its cost in transmit power is reported on its own (see Scale loss).

- Each user receives z = G t + n on the downlink channel G = D_q H^T D_t of its block.
- The noise n is CN(0, sigma_d^2) per user and vector, with sigma_d^2 equal to 10^-3 times the reference's mean received power over the segment (30 dB SNR). Both chains get the same noise draw.
- Each user equalizes one complex gain per block, the least-squares gain over the block's 84 vectors (7 symbols x 12 subcarriers) against the known symbols. EVM is then computed as for the uplink.

Calibration slot model
  The array's antenna-to-antenna paths are reciprocal, of unit magnitude and with a random phase per pair and block. A calibration pilot (1,024 in I and Q) arrives at its transmit level through such a path, with the uplink's thermal noise of 36.86 LSB^2, which gives 47.6 dB SNR per subcarrier. The radio's factors r_a and t_a apply as on the data paths. Paths inside an array are far stronger than any user's, so we take the pilot level as limited by the receiver's full scale rather than by the path.

Bars
~~~~

=============================  =========  =============================================
Path                           Bar        Condition
=============================  =========  =============================================
Uplink, MMSE                   0.5 dB     fixed-point EVM minus reference EVM, every user
Uplink, ZF                     0.5 dB     same form
Uplink, conjugate              0.5 dB     same form
Downlink, MMSE, W^T            0.1 dB     same form, after per-block gain equalization
Downlink with W^H              must fail  the downlink bar, every user
=============================  =========  =============================================

The uplink MMSE bar is the requirement's. ZF and conjugate use the same arithmetic and are held to the same bar. Every bar is measured over at least 2,000 blocks, each of six users.

The downlink bar is ours. The downlink chain's fixed-point error sources are 12-bit TX rounding at about 216 LSB RMS, 12-bit weight mantissas, Q3.9 coefficients and their measurement. Together they cost 0.02 dB in runs/evm-1, which puts their sum about 23 dB below the reference's own error at -29 dB. We did not measure them one by one. Narrowing the precoder mantissas to 8 bits raises the difference to 0.22 to 0.30 dB, and a calibration pilot 17.6 dB weaker (at G_rx, 30 dB SNR) raises it to 0.50 to 0.53 dB (runs/evm-1). We set the bar at 0.1 dB, five times the measured figure, so that either of these faults fails it.

The requirement's wording for the precoder is the Hermitian transpose W^H. The reciprocal channel is the plain transpose of H with per-user and per-antenna factors, and no such factor can conjugate an entry, so W^H leaves the users mixed while W^T separates them. The card precodes with W^T. The model's ``--hermitian`` flag runs the card's chain with conjugated mantissas, and a test asserts that this run fails the downlink bar for every user.

Results
~~~~~~~

From runs/evm-1 (10,000 blocks, seed 1), EVM in dB, range over the six users:

=======================  ================  ================  =================
Path                     Fixed point       Reference         Difference
=======================  ================  ================  =================
Uplink MMSE              -33.94 to -33.71  -34.13 to -33.89  0.18 to 0.19
Uplink ZF                -33.94 to -33.71  -34.13 to -33.89  0.18 to 0.19
Uplink conjugate         -5.69 to -5.41    -4.78 to -4.46    -0.95 to -0.91
Downlink MMSE, W^T       -29.05 to -28.68  -29.07 to -28.70  0.02
Downlink MMSE, W^H       12.0 to 19.6      -29.45 to -28.62  41.3 to 48.5
=======================  ================  ================  =================

The W^H row comes from a 2,000-block run of the same record.

Uplink budget
~~~~~~~~~~~~~

The reference's -34 dB follows from the pilot estimate. Each estimate carries noise of sigma_n^2 / 2, so the six users' estimation errors add about 3 x 10^-3 to the 10^-3 of thermal noise at every antenna, and MMSE detection on 16 x 6 channels divides the sum by about M - K = 10. The fixed-point chain adds:

- soft-symbol rounding, 1/6 LSB^2 against 104.31^2, that is -48.2 dB, which costs 0.16 dB at -34 dB
- radio quantization at 53.4 dB below one user, and weight rounding near 2^-12 of a typical weight, each worth a few hundredths of a dB

The measured 0.18 to 0.19 dB agrees with this sum. Conjugate detection is limited by interference at about -5 dB EVM. There the 8-bit soft symbols saturate at 127 (1.22 in unit amplitude), which clips the largest errors, so the fixed-point chain measures better than the reference.

Scale loss
~~~~~~~~~~

The global scale bounds every antenna's peak with two magnitude estimates, max(abs I, abs Q) + min(abs I, abs Q) / 2 for the weights and for the coefficients, each up to 11.8% above the true magnitude, and with 22 in place of 15 sqrt(2). The scale therefore lies up to 20 log10(1.118^2 x 22 / 21.21) = 2.25 dB below the exact peak bound of the same weights and coefficients. In runs/evm-1 it lay 1.09 to 2.19 dB below (mean 1.82 dB over 100 slots), no TX sample clipped, and the TX samples ran at 216 LSB RMS. A test checks that the scale never exceeds the exact bound and never falls more than 2.35 dB below it.
