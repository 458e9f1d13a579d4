# EVM run 2: the QR engine with narrower grids

We ran the full chain of the reference model on 10,000 blocks again, after the QR model's update grid went from 37 to 25 bits, its dot-product grid from 40 to 24 bits, and g began to be shifted right before the product where a_j has the larger bound. The run checks that the uplink and downlink bars of the specification still hold. Every unit in the chain was its own unit model, as in run 1.

## Commands

```
make model-evm-full
python3 model/evm_report.py --blocks 10000 --seed 1
```

The first ran the chain with the new model. The second ran in a copy of `model/` with `qr.py` taken from commit 4b22bf1, the model before the change, so that the two differ only in `qr.py`.

## Model state

The repository was at commit 4b22bf1, with the new `qr.py` not yet committed. Its SHA-256 sum began with cba0ba4e453d8923, and the other model files were those of the commit.

## Results

EVM in dB per user, 10,000 blocks, seed 1, with the new model:

```
path       chain    user0   user1   user2   user3   user4   user5
mmse       fixed   -33.90  -33.71  -33.70  -33.80  -33.73  -33.94
mmse       float   -34.09  -33.90  -33.89  -33.99  -33.91  -34.13
mmse       delta     0.19    0.19    0.19    0.19    0.18    0.19
zf         fixed   -33.89  -33.71  -33.70  -33.80  -33.73  -33.94
zf         float   -34.09  -33.90  -33.89  -33.99  -33.91  -34.13
zf         delta     0.20    0.19    0.19    0.19    0.18    0.19
conjugate  fixed    -5.66   -5.43   -5.41   -5.56   -5.44   -5.69
conjugate  float    -4.74   -4.48   -4.46   -4.63   -4.50   -4.78
conjugate  delta    -0.92   -0.95   -0.95   -0.93   -0.94   -0.91
downlink   fixed   -28.77  -28.93  -28.91  -28.72  -29.04  -28.68
downlink   float   -28.80  -28.95  -28.93  -28.75  -29.07  -28.70
downlink   delta     0.03    0.03    0.03    0.02    0.03    0.02
rx clipped 13 of 26880000 components (4.84e-07)
tx clipped 0 of 26880000 components, RMS 216.2 LSB
scale below exact peak bound: mean 1.82 dB, range 1.09 to 2.19 dB over 100 slots
bar mmse within 0.50 dB: pass
bar downlink within 0.10 dB: pass
```

| Path | Difference to float64, range over users, old model | New model | Bar |
|---|---|---|---|
| MMSE uplink | 0.18 to 0.19 dB | 0.18 to 0.19 dB | 0.5 dB, pass |
| ZF uplink | 0.18 to 0.20 dB | 0.18 to 0.20 dB | none |
| Conjugate uplink | -0.95 to -0.91 dB | -0.95 to -0.91 dB | none |
| Downlink | 0.02 to 0.03 dB | 0.02 to 0.03 dB | 0.1 dB, pass |

The two models differ by at most 0.01 dB in any user's EVM (MMSE user 0 at -33.89 dB with the old model and -33.90 dB with the new one, downlink user 2 at 0.02 and 0.03 dB). At 30 dB SNR the weight error of either model is far below the noise, so the narrower grids do not show in the EVM.

## Notes

- The float64 reference is unchanged, because it does not use the QR model.
- Not run: other SNRs, the ill-conditioned channels of the QR model's tests (where the new model's error is 0.3 dB higher at condition 90), other user counts and correlated channels.
