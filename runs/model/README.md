# Model figures

These figures come from the bit-exact model alone. They were made by `make model-figures`
(which runs `python3 model/spectra.py` after building the model) from the working tree at
the commit that adds this file.

## Quantization error

Each scenario's capture is one frame of 128 chirps of 256 samples, a linear sweep over
plus and minus 0.2 fs at 6,000 counts, one chirp every 3,000 samples. The error is
10 log10 of the error power over the reference power, where the reference is the same
scenario in double precision without quantization. The last column reads the
reference's motion tables at the model's 16-bit fraction too, which leaves the error of
the delay, interpolation, rotation and output rounding.

| Scenario | Error (dB) | Error with the 16-bit table fraction in the reference (dB) |
|---|---|---|
| pedestrian | -43.8 | -43.8 |
| cyclist | -43.9 | -43.9 |
| wheels | -44.3 | -44.3 |

The first run of this script used an 8-bit fraction of the motion phase (theta[31:24])
for the table interpolation and gave -39.2, -34.0 and -27.7 dB for the pedestrian,
cyclist and wheels. Truncating the fraction delays the displacement by half a fraction
step on average, and a wheel rim of 0.32 m moves about 4 half-wavelength units per
table entry, so the truncation cost it up to 0.016 cycles of carrier phase. We widened
the fraction to 16 bits (theta[31:16]), which leaves the error of the delay,
interpolation, rotation and output rounding, as the equal columns show.

## Micro-Doppler spectrograms

For the spectrograms the transmitted waveform is a plain carrier of 6,000 counts, 64
samples a chirp, so each chirp's echo ends in the sum of every scatterer's carrier. We
take the mean of the last 8 echo samples of each chirp as its slow-time sample, and
draw a 256-chirp Hann-windowed FFT every 64 chirps over 16,384 chirps (128
frames of 128). Speed is closing speed, positive toward the radar.

| Scenario | Chirp rate | Figure | Saturated samples |
|---|---|---|---|
| pedestrian | 8 kHz | [pedestrian_spectrum.png](pedestrian_spectrum.png) | 0 of 1,048,576 |
| cyclist | 16 kHz | [cyclist_spectrum.png](cyclist_spectrum.png) | 0 of 1,048,576 |
| wheels | 30 kHz | [wheels_spectrum.png](wheels_spectrum.png) | 0 of 1,048,576 |

For each scenario the script runs the two commands below (shown for the pedestrian,
the others differ in the name and in the chirp interval, 60 MHz over the chirp rate)
and draws the spectrogram from the echo file.

```
python3 model/scenarios.py frames pedestrian --frames 128 --chirps 128 --samples 64 \
    --interval 7500 --waveform cw --out build/model/figures/pedestrian_doppler_frames.txt
build/model/rts_model --scenario tests/cases/pedestrian.scn \
    --frames build/model/figures/pedestrian_doppler_frames.txt --out build/model/figures/pedestrian_doppler_echo.txt
```

![pedestrian](pedestrian_spectrum.png)
![cyclist](cyclist_spectrum.png)
![wheels](wheels_spectrum.png)
