#!/usr/bin/env python3
"""Print a counterexample trace of the miter as one line per step."""
import sys

COLUMNS = [
    ("time", "time"),
    ("cclk", "mutant19_miter.core_clk"),
    ("tclk", "mutant19_miter.tx_clk"),
    ("creq", "mutant19_miter.core_rst_req_n"),
    ("treq", "mutant19_miter.tx_rst_req_n"),
    ("crst", "mutant19_miter.core_rst_n"),
    ("trst", "mutant19_miter.tx_rst_n"),
    ("wval", "mutant19_miter.peer_adv_valid"),
    ("pop", "mutant19_miter.frame_pop"),
    ("rel", "mutant19_miter.since_release_q"),
    ("wr.st", "mutant19_miter.u_ref.u_wr_link.state_q"),
    ("rd.st", "mutant19_miter.u_ref.u_rd_link.state_q"),
    ("wbin", "mutant19_miter.u_ref.wr_bin_q"),
    ("rbin", "mutant19_miter.u_ref.rd_bin_q"),
    ("m.wr.st", "mutant19_miter.u_mut.u_wr_link.state_q"),
    ("m.rd.st", "mutant19_miter.u_mut.u_rd_link.state_q"),
    ("m.clr", "mutant19_miter.u_mut.u_wr_link.clear"),
    ("m.wbin", "mutant19_miter.u_mut.wr_bin_q"),
    ("m.rbin", "mutant19_miter.u_mut.rd_bin_q"),
    ("valid", "mutant19_miter.frame_valid_ref"),
    ("m.valid", "mutant19_miter.frame_valid_mut"),
]


def read_vcd(path):
    codes = {}
    scope = []
    values = {}
    rows = []
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if time is not None:
                    rows.append(dict(values, time=time))
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
    rows.append(dict(values, time=time))
    steps = {}
    for row in rows:
        steps[row.get("smt_step", row["time"])] = row
    return list(steps.values())


def show(value):
    if value is None:
        return "-"
    if isinstance(value, int):
        return str(value // 10)
    try:
        return str(int(value, 2))
    except ValueError:
        return value


def main():
    rows = read_vcd(sys.argv[1])
    columns = [(label, full) for label, full in COLUMNS if full in rows[-1]]
    print(" ".join(f"{label:>7}" for label, _ in columns))
    for row in rows:
        print(" ".join(f"{show(row.get(full)):>7}" for _, full in columns))


if __name__ == "__main__":
    main()
