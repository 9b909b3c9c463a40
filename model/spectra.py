#!/usr/bin/env python3
"""Micro-Doppler spectrograms and quantization error of every scenario, from the model alone."""

import argparse
import io
import pathlib
import re
import subprocess
import sys

import numpy as np

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from PIL import Image
except ImportError as error:
    sys.exit(f"spectra.py: {error}. Install matplotlib with pip, it is needed for this script only.")

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scenarios  # noqa: E402

# Chirp interval (samples) and run length (chirps) per scenario. The interval
# sets the slow-time rate, which must cover the fastest part's Doppler.
RUNS = {
    "pedestrian": {"interval": 7500, "chirps": 16384, "title": "Walking pedestrians"},
    "cyclist": {"interval": 3750, "chirps": 16384, "title": "Cyclists"},
    "wheels": {"interval": 2000, "chirps": 16384, "title": "Rolling wheels"},
}
SAMPLES = 64
SLOW_TIME_SAMPLES = 8
WINDOW = 256
HOP = 64
MAXIMUM_BYTES = 60_000


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"spectra.py: {' '.join(command)} failed\n{result.stderr}")
    return result.stdout


def read_echo(path, samples):
    """Echo samples of every chirp as a complex array, chirps by samples."""
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line and line[0] not in "#fc":
            values.append(line)
    numbers = np.array(" ".join(values).split(), dtype=np.int64)
    return (numbers[0::2] + 1j * numbers[1::2]).reshape(-1, samples)


def spectrogram(slow_time):
    window = np.hanning(WINDOW)
    starts = range(0, len(slow_time) - WINDOW + 1, HOP)
    frames = np.array([np.fft.fftshift(np.fft.fft(slow_time[s:s + WINDOW] * window)) for s in starts])
    power = np.abs(frames) ** 2
    return 10 * np.log10(power / power.max() + 1e-12)


def draw(name, settings, echo, out_path):
    # Slow time: the end of each chirp, where every scatterer's echo has arrived
    slow_time = echo[:, -SLOW_TIME_SAMPLES:].mean(axis=1)
    image = spectrogram(slow_time)
    chirp_rate = scenarios.SAMPLE_RATE / settings["interval"]
    speed = chirp_rate / 2 * scenarios.UNIT
    duration = len(slow_time) / chirp_rate

    figure, axes = plt.subplots(figsize=(5.6, 3.2), dpi=100)
    axes.imshow(image.T, origin="lower", aspect="auto", cmap="viridis", vmin=-50, vmax=0,
                extent=(0, duration, -speed, speed), interpolation="nearest")
    axes.set_xlabel("time (s)")
    axes.set_ylabel("closing speed (m/s)")
    axes.set_title(f"{settings['title']}, {chirp_rate / 1e3:.0f} kHz chirp rate", fontsize=10)
    figure.tight_layout()
    buffer = io.BytesIO()
    figure.savefig(buffer, format="png")
    plt.close(figure)

    # A 64-colour palette keeps the picture small
    buffer.seek(0)
    Image.open(buffer).convert("RGB").quantize(colors=64).save(out_path, optimize=True)
    size = pathlib.Path(out_path).stat().st_size
    if size > MAXIMUM_BYTES:
        sys.exit(f"spectra.py: {out_path} is {size} bytes, over {MAXIMUM_BYTES}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default="build/model/rts_model")
    parser.add_argument("--quantization", default="build/model/rts_quantization")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--work", default="build/model/figures")
    parser.add_argument("--out", default="runs/model")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    out = pathlib.Path(arguments.out)
    work.mkdir(parents=True, exist_ok=True)
    out.mkdir(parents=True, exist_ok=True)
    generator = pathlib.Path(__file__).resolve().parent / "scenarios.py"

    rows = []
    for name, settings in RUNS.items():
        scenario_path = pathlib.Path(arguments.cases) / f"{name}.scn"

        # Micro-Doppler run with a carrier for a waveform
        frames_path = work / f"{name}_doppler_frames.txt"
        echo_path = work / f"{name}_doppler_echo.txt"
        run([sys.executable, str(generator), "frames", name, "--frames", str(settings["chirps"] // 128),
             "--chirps", "128", "--samples", str(SAMPLES), "--interval", str(settings["interval"]),
             "--waveform", "cw", "--out", str(frames_path)])
        report = run([arguments.model, "--scenario", str(scenario_path), "--frames", str(frames_path),
                      "--out", str(echo_path)])
        saturated = int(re.search(r"(\d+) saturated", report).group(1))
        draw(name, settings, read_echo(echo_path, SAMPLES), out / f"{name}_spectrum.png")

        # Quantization error over one frame of 128 chirps of 256 samples
        error_frames = work / f"{name}_error_frames.txt"
        run([sys.executable, str(generator), "frames", name, "--chirps", "128", "--samples", "256",
             "--out", str(error_frames)])
        figures = []
        for extra in ([], ["--table-fraction", "16"]):
            text = run([arguments.quantization, "--scenario", str(scenario_path), "--frames",
                        str(error_frames), "--name", name] + extra)
            figures.append(float(re.search(r"error (-?[\d.]+) dB", text).group(1)))
        rows.append((name, settings, figures, saturated))
        print(f"{name}: {figures[0]:.1f} dB, {figures[1]:.1f} dB at the 16-bit table fraction, "
              f"{saturated} saturated samples in {settings['chirps']} chirps")

    write_readme(out / "README.md", rows)
    return 0


def spoken_list(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def write_readme(path, rows):
    lines = [
        "# Model figures",
        "",
        "These figures come from the bit-exact model alone. They were made by `make model-figures`",
        "(which runs `python3 model/spectra.py` after building the model) from the working tree at",
        "the commit that adds this file.",
        "",
        "## Quantization error",
        "",
        "Each scenario's capture is one frame of 128 chirps of 256 samples, a linear sweep over",
        "plus and minus 0.2 fs at 6,000 counts, one chirp every 3,000 samples. The error is",
        "10 log10 of the error power over the reference power, where the reference is the same",
        "scenario in double precision without quantization. The last column reads the",
        "reference's motion tables at the model's 16-bit fraction too, which leaves the error of",
        "the delay, interpolation, rotation and output rounding.",
        "",
        "| Scenario | Error (dB) | Error with the 16-bit table fraction in the reference (dB) |",
        "|---|---|---|",
    ]
    for name, _, figures, _ in rows:
        lines.append(f"| {name} | {figures[0]:.1f} | {figures[1]:.1f} |")
    lines += [
        "",
        "The first run of this script used an 8-bit fraction of the motion phase (theta[31:24])",
        "for the table interpolation and gave -39.2, -34.0 and -27.7 dB for the pedestrian,",
        "cyclist and wheels. Truncating the fraction delays the displacement by half a fraction",
        "step on average, and a wheel rim of 0.32 m moves about 4 half-wavelength units per",
        "table entry, so the truncation cost it up to 0.016 cycles of carrier phase. We widened",
        "the fraction to 16 bits (theta[31:16]), which leaves the error of the delay,",
        "interpolation, rotation and output rounding, as the equal columns show.",
        "",
        "## Micro-Doppler spectrograms",
        "",
        "For the spectrograms the transmitted waveform is a plain carrier of 6,000 counts, 64",
        "samples a chirp, so each chirp's echo ends in the sum of every scatterer's carrier. We",
        "take the mean of the last 8 echo samples of each chirp as its slow-time sample, and",
        f"draw a {WINDOW}-chirp Hann-windowed FFT every {HOP} chirps over 16,384 chirps (128",
        "frames of 128). Speed is closing speed, positive toward the radar.",
        "",
        "| Scenario | Chirp rate | Figure | Saturated samples |",
        "|---|---|---|---|",
    ]
    for name, settings, _, saturated in rows:
        rate = scenarios.SAMPLE_RATE / settings["interval"] / 1e3
        lines.append(f"| {name} | {rate:.0f} kHz | [{name}_spectrum.png]({name}_spectrum.png) | "
                     f"{saturated} of {settings['chirps'] * SAMPLES:,} |")
    lines += [
        "",
        "For each scenario the script runs the two commands below (shown for the pedestrian,",
        "the others differ in the name and in the chirp interval, 60 MHz over the chirp rate)",
        "and draws the spectrogram from the echo file.",
        "",
        "```",
        f"python3 model/scenarios.py frames pedestrian --frames 128 --chirps 128 --samples {SAMPLES} \\",
        f"    --interval {RUNS['pedestrian']['interval']} --waveform cw --out build/model/figures/pedestrian_doppler_frames.txt",
        "build/model/rts_model --scenario tests/cases/pedestrian.scn \\",
        "    --frames build/model/figures/pedestrian_doppler_frames.txt --out build/model/figures/pedestrian_doppler_echo.txt",
        "```",
        "",
        "![pedestrian](pedestrian_spectrum.png)",
        "![cyclist](cyclist_spectrum.png)",
        "![wheels](wheels_spectrum.png)",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
