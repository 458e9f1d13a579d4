Signal levels and channel model
-------------------------------

We fix one set of levels for the whole chain, from the radio's 12-bit samples to the 8-bit soft symbols, so that every unit can derive its own scale from them. The reference model draws channels and radio factors as described here, and the EVM bars of the specification are measured on this model.

Levels
~~~~~~

============================  ============================================  ==========================
Quantity                      Format                                        Unit-power level
============================  ============================================  ==========================
User symbol (256-QAM)         levels L_I, L_Q odd, -15 to 15                L / sqrt(170)
Radio sample, RX              12-bit I and Q, -2048 to 2047                 G_rx = 192 LSB
Radio sample, TX              12-bit I and Q, -2048 to 2047                 set by the global scale
Pilot estimate H[a, u]        17-bit I and Q, see the estimator section     2 sqrt(2) G_rx = 543.06
Soft symbol                   8-bit I and Q, -128 to 127                    8 sqrt(170) = 104.31 LSB
============================  ============================================  ==========================

The nominal receive gain is G_rx = 192 LSB. A unit-power user through a unit channel (h = 1, with unit radio factors) gives a received sample of complex RMS amplitude 192 LSB, that is E|y|^2 = 36,864 LSB^2. The radio quantizes each of I and Q by rounding to the nearest integer (halves rounded up) and saturates to -2048 and 2047.

A soft symbol places the odd level L at 8L, so a level step is 16 LSB and the outermost level (15) sits at 120. The pilot estimate row assumes QPSK pilots of unit power, sent as (±1 ± j)/sqrt(2) and correlated in the estimator against the integers ±1 ± j over two subcarriers, which gives 2 sqrt(2) G_rx per unit of channel.

Choice of G_rx
~~~~~~~~~~~~~~

Six users on a Rayleigh channel add up to a mean power of six units per antenna, so I and Q each have an RMS of sqrt(3) G_rx = 333 LSB. Full scale is then 6.1 times the RMS of one component, or 15.8 dB above it.

- Clipping. A Gaussian component would saturate 7 in 10^10 of the time at 6.16 sigma, but the sum is not Gaussian over a block, since a block's power follows the six users' channel gains. In runs/evm-1 (10,000 blocks, 26.88 million components of pilot and data samples) 13 components saturated, 4.8 in 10^7.
- Quantization. Rounding to 1 LSB adds 1/6 LSB^2 of complex noise, 53.4 dB below one user's received power (36,864 LSB^2) and so 23.4 dB below the 30 dB thermal noise. It costs 0.02 dB of SNR.

A larger G_rx would gain little on quantization and clip more often. The model reports the clipping rate of every EVM run, and the EVM tests require it to stay below 10^-5.

Channel
~~~~~~~

- The channel H is 16 x 6, indexed [antenna, user], with i.i.d. entries drawn from CN(0, 1).
- Fading is block fading per resource block. Each block of 12 subcarriers gets a fresh H, which holds for every symbol of the slot, pilot and data alike. Blocks are independent of each other.
- The downlink of the same block uses the same H, as TDD reciprocity requires.

Radio factors
~~~~~~~~~~~~~

Every radio path has a complex factor whose amplitude and phase change only when the radio's synthesizers relock.

======================  ==========  =================================================
Factor                  Index       Applies to
======================  ==========  =================================================
r_a                     antenna     card receive chain
t_a                     antenna     card transmit chain
p_u                     user        user's transmitter (uplink)
q_u                     user        user's receiver (downlink)
======================  ==========  =================================================

Each factor is drawn independently with amplitude 10^(A/20), A uniform in -1 dB to +1 dB, and phase uniform in 0 to 2 pi. The model holds one draw for a whole run segment and draws a new one at every RF relock that the run schedules. The EVM runs draw a new set every 500 blocks.

Uplink and downlink
~~~~~~~~~~~~~~~~~~~

The uplink sample vector of one subcarrier, before quantization, is::

    y = G_rx (D_r H D_p x + n)

with D_r = diag(r_a), D_p = diag(p_u), x the six unit-power user symbols and n the thermal noise. The noise is i.i.d. CN(0, sigma_n^2) per antenna and subcarrier with sigma_n^2 = 10^-3. That is 30 dB below the power that one unit-power user delivers through a unit channel with unit radio factors. In sample units it is 36.86 LSB^2, or 4.29 LSB RMS in each of I and Q.

The reciprocal downlink channel from the 16 antennas to the six users is::

    G = D_q H^T D_t

with D_q = diag(q_u) and D_t = diag(t_a). It is the plain transpose of H. The card's precoder therefore uses W^T, since no per-antenna or per-user factor can conjugate an entry of H. The downlink model and its noise are given with the EVM bars.

Pilots and data
~~~~~~~~~~~~~~~

Pilots have the same power per subcarrier as data (unit power per user). In symbol 0 of a pilot slot user u sends on subcarriers 12b + u and 12b + u + 6 of every block b and is silent on the block's other ten subcarriers. The pilot sequence is given in the estimator section. Symbols 1 to 6 carry data on all 12 subcarriers from every user, with uniformly drawn 256-QAM indices.
