# Precoder convention, SINR run 1

We compared the plain transpose W^T with the Hermitian transpose W^H as the downlink precoder, because the requirement names W^H and the reciprocal channel calls for W^T. The model's `downlink_sinr` draws 4,000 16 x 6 i.i.d. Rayleigh channels, random card and user radio factors (uniform phase, amplitude within ±1 dB), MMSE weights at 30 dB from the uplink channel `D_r H D_p`, and the reciprocal downlink `D_q H^T D_t`. The precoder is `D_b W^T` (or `D_b W^H`) with exact `b = r/t` against antenna 0, scaled to a total power of one per user. SINR is per user, noise at 30 dB below one user's power.

Command, from `model/`: `python3 -m mimo.precoder` (seed 2026).

```
W^T: median SINR 40.0 dB, 10th percentile 38.6 dB over 24000 user draws
W^H: median SINR -6.0 dB, 10th percentile -14.7 dB over 24000 user draws
```

| Precoder | Median SINR | 10th percentile |
|---|---|---|
| W^T | +40.0 dB | +38.6 dB |
| W^H | -6.0 dB | -14.7 dB |

The result decides the convention: the RTL and the model precode with W^T. The specification's precoder section records the arithmetic. The run uses float weights and exact coefficients, so it says nothing about fixed-point loss, which the system model's downlink EVM covers.
