import os
import re
import shlex
import subprocess
import sys
import time

SEQUENTIAL_CELLS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dllrq_1")
SRAM_MODELS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def require_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} not found: {path}")


def apply_case(case, netlist, folder):
    require_file(case, "case")
    copy = os.path.join(folder, "netlist.v")
    with open(copy, "w") as out:
        status = subprocess.run(["sed", "-E", "-f", case, netlist], stdout=out).returncode
    if status != 0:
        fail(f"sed stopped on {case}")
    if subprocess.run(["cmp", "-s", netlist, copy]).returncode == 0:
        fail(f"{case} changed nothing in {netlist}")
    changed = subprocess.run(["diff", netlist, copy], capture_output=True, text=True).stdout
    print(f"case {os.path.basename(case)}:")
    for line in changed.splitlines():
        if line[:2] in ("< ", "> "):
            print(f"  {line}")
    return copy


def delayed_netlist(netlist, folder):
    # Every flop and latch gets its output through a 0.1 ns delay. With zero-delay cell models a
    # flop behind a deeper branch of the clock tree sees its neighbour's new value and a bit is lost.
    text = open(netlist).read()
    others = set(re.findall(r"^\s*(sg13g2_(?:s?df|dl[hl])\w+)\s", text, re.M)) - set(SEQUENTIAL_CELLS)
    if others:
        fail(f"sequential cells without a delayed model: {sorted(others)}")
    pattern = re.compile(r"^(\s*)(%s)(\s)" % "|".join(SEQUENTIAL_CELLS), re.M)
    text, count = pattern.subn(r"\1delayed_\2\3", text)
    if count == 0:
        fail(f"no flop or latch found in {netlist}")
    path = os.path.join(folder, "netlist_delayed.v")
    with open(path, "w") as out:
        out.write(text)

    wrappers = ["`timescale 1ns/1ps"]
    ports = {
        "sg13g2_sdfrbpq": ("CLK", "D", "RESET_B", "SCD", "SCE"),
        "sg13g2_dfrbpq": ("CLK", "D", "RESET_B"),
        "sg13g2_dllrq": ("D", "GATE_N", "RESET_B"),
    }
    for cell in SEQUENTIAL_CELLS:
        inputs = ports[cell.rsplit("_", 1)[0]]
        connections = ", ".join(f".{pin}({pin})" for pin in inputs)
        wrappers.append(
            f"module delayed_{cell} (output Q, input {', '.join(inputs)});\n"
            f"  wire q;\n"
            f"  {cell} base (.Q(q), {connections});\n"
            f"  assign #0.1 Q = q;\n"
            f"endmodule")
    wrapper_path = os.path.join(folder, "delayed_cells.v")
    with open(wrapper_path, "w") as out:
        out.write("\n".join(wrappers) + "\n")
    return path, wrapper_path, count


def model_files(cells, sram_dir):
    require_file(cells, "cell models")
    files = [cells, os.path.join(os.path.dirname(cells), "sg13g2_udp.v")]
    files += [os.path.join(sram_dir, name) for name in SRAM_MODELS]
    for path in files[1:]:
        require_file(path, "model")
    return files


def run_simulator(simulator, folder, sources, log_name, timeout):
    if not simulator:
        fail("no simulator command given (SIM)")
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        out.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    command = shlex.split(simulator) + [os.path.abspath(file_list)]
    log_path = os.path.join(folder, log_name)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout} s, see {log_path}")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    elapsed = time.time() - start
    log = open(log_path, errors="replace").read()
    return status, log, elapsed
