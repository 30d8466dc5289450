"""Cell models and simulator runs shared by the scan shift and reset checks."""

import os
import re
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SIMULATOR = os.environ.get("SIMULATE_SCRIPT", str(ROOT / "tools/simulate.sh"))
SRAM_MODEL = ROOT / "tb/models/fakeram_256x64.sv"


def cell_models(work):
    """The kit has behavioral models for its RVT cells only. The LVT and SLVT cells
    have the same functions, so their models are the RVT ones under the other
    suffix, written into the build folder and never into the repository."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise SystemExit(f"no cell models in {KIT_MODELS}")
    target = work / "asap7_cells.v"
    with open(target, "w") as models:
        for source in sources:
            models.write(source.read_text())
        models.write((KIT_MODELS / "empty.v").read_text())
        for suffix in ("L", "SL"):
            for source in sources:
                models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text()))
    return target


def simulate(work, top, sources, libraries, kind, plusargs=()):
    """Runs one simulation and returns its exit code, log path and wall time."""
    work = Path(work)
    source_list = work / f"{top}.sources"
    library_list = work / f"{top}.libraries"
    source_list.write_text("".join(f"{path}\n" for path in sources))
    library_list.write_text("".join(f"{path}\n" for path in libraries))
    log = work / f"{top}.log"
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run([SIMULATOR, top, str(source_list), str(library_list), kind, *plusargs],
                                    stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
            code = result.returncode
        except OSError as error:
            output.write(f"simulator did not start: {error}\n")
            code = 127
    return code, log, time.monotonic() - start
