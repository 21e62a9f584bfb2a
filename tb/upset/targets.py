#!/usr/bin/env python3
# ============================================================================
# targets.py
# Upset targets of the elaborated image
# ============================================================================

"""Usage: targets.py <build dir>

Elaborates rtl/ with Verilator (--json-only, parameters resolved and
generate blocks unrolled) and walks the instance tree from top. Writes
<build dir>/clocks.tsv (the net of each clock domain) and
<build dir>/targets.tsv, one row per upset site:

    <kind> <path> <width> <domain> <extra>

kind is tmr (tmr_reg, tmr_reg_copies or the pipe_copies flag registers,
three copies of width bits, extra flag=1 for a flag register), sync
(one copy of a sync_level_tmr or sync_level_copies, meta and stable flops),
rstsync (one copy of a rst_sync3 chain), pipe (an unprotected token,
pipeline, crossing-buffer or boundary register of a head's core chain) or
one of the RAM kinds (fifo, filt, flick, coder_body, coder_desc,
ring_stage, host_count, framer). width is the register width or, for a
RAM, "<words>x<code bits>". extra holds what the hooks need (head, RAM
identifier, FIFO address bits, the valid flag of a pipe register's stage).
The last line of the output is a count.
"""

import json
import os
import re
import subprocess
import sys
from collections import Counter

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RTL = os.path.join(ROOT, "rtl")

UNITS = ("common", "rx", "filt", "flick", "rate", "coder", "ring", "host")
CLOCK_DOMAINS = {"core_clk": "core", "hram_clk": "hram", "link_clk": "link", "cap_clk": "cap",
                 "ul_clk": "up", "up_clk": "up", "osc_clk": "osc", "hram_clk90": "hram"}


def elaborate(build):
    sources = []
    for unit in UNITS:
        folder = os.path.join(RTL, unit)
        sources += sorted(os.path.join(folder, f) for f in os.listdir(folder) if f.endswith(".v"))
    sources += [os.path.join(RTL, "top.v"), os.path.join(ROOT, "tb", "prims", "ecp5_prims.v")]
    out = os.path.join(build, "elab")
    command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "-I" + os.path.join(RTL, "common"), "--top-module", "top",
               "--Mdir", out] + sources
    done = subprocess.run(command, capture_output=True, text=True)
    tree = os.path.join(out, "Vtop.tree.json")
    if done.returncode != 0 or not os.path.exists(tree):
        sys.stderr.write(done.stdout + done.stderr)
        raise SystemExit("targets.py: elaboration failed")
    with open(tree) as handle:
        return json.load(handle)


def children(node):
    for value in node.values():
        if isinstance(value, list):
            for item in value:
                if isinstance(item, dict):
                    yield item


def const_value(text):
    """Verilator constant such as 32'sh67 or 103'h0."""
    match = re.match(r"\d+'s?([hdbo])([0-9a-fA-F_xz]+)", text)
    if not match:
        raise ValueError(f"constant {text}")
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(1)]
    return int(match.group(2).replace("_", ""), base)


class Design:
    def __init__(self, tree):
        self.modules = {m["addr"]: m for m in tree["modulesp"]}
        self.top = next(m for m in tree["modulesp"] if m["name"] == "top")

    def params(self, module):
        table = {}
        for item in children(module):
            if item.get("type") == "VAR" and item.get("isParam") and item.get("valuep"):
                value = item["valuep"][0]
                if value.get("type") == "CONST":
                    table[item["name"]] = const_value(value["name"])
        return table

    def ports(self, module):
        return {item["name"] for item in children(module)
                if item.get("type") == "VAR" and item.get("direction") in ("INPUT", "INOUT")}

    def instances(self):
        """(path, module, cell pins, parent path, parent module) for every cell."""
        found = []

        def cells(node, module, path, scope):
            for item in children(node):
                kind = item.get("type")
                if kind == "CELL":
                    child = self.modules.get(item.get("modp"))
                    if child is None:
                        continue
                    name = ".".join(scope + [item["name"]])
                    full = path + "." + name if path else name
                    pins = {}
                    for pin in item.get("pinsp", []):
                        pins[pin["name"]] = first_ref(pin)
                    found.append((full, child, pins, path, module))
                    cells(child, child, full, [])
                elif kind in ("GENBLOCK", "BEGIN"):
                    inner = scope + [item["name"]] if item.get("name") else scope
                    cells(item, module, path, inner)
                elif kind not in ("VAR", "ASSIGNW", "ALWAYS", "INITIAL", "TYPEDEF"):
                    cells(item, module, path, scope)

        cells(self.top, self.top, "", [])
        return found


def first_ref(node):
    if node.get("type") == "VARREF":
        return node["name"]
    for item in children(node):
        name = first_ref(item)
        if name:
            return name
    return None


# ----------------------------------------------------------------------------
# Unprotected registers of the token path
# ----------------------------------------------------------------------------
# group, instance below g_head[h], stage valid (a net of that instance, "1"
# for a register that is its own valid, or an expression in which @ stands
# for the instance), registers as (name, width)
TOKEN = (("kind", 6), ("time", 20), ("x", 9), ("y", 8), ("pol", 1), ("check", 2))


def vote(flag):
    """Majority of a three-copy flag of the instance @."""
    bit = [f"@.{flag}[{k}]" for k in range(3)]
    return f"({bit[0]}&{bit[1]})|({bit[1]}&{bit[2]})|({bit[0]}&{bit[2]})"


PIPE = [("crossing", "u_rx.u_send", vote("link_valid"), [("link_data", 46)])]
PIPE += [("crossing", "u_filt.u_recv", f"(({entry}+6-@.head)%6)<@.count", [(f"buffer[{entry}]", 46)])
         for entry in range(6)]
PIPE += [("pipeline", "u_rx.u_link.u_drain", "held", [("hold_data", 46)]),
         ("token", "u_rx.u_link.u_drain", "captured", [("capture_data", 46)])]
PIPE += [("pipeline", "u_filt", f"st_tok[{stage}]", [(f"st_{name}[{stage}]", width) for name, width in TOKEN])
         for stage in range(9)]
PIPE += [("boundary", "u_filt", vote("out_valid"), [(f"out_{name}", width) for name, width in TOKEN + (("fresh", 4),)])]
PIPE += [("pipeline", "u_flick", "f_out" if stage == "f" else f"{stage}_valid",
          [(f"{stage}_{name}", width) for name, width in TOKEN]) for stage in "abcdef"]
PIPE += [("boundary", "u_flick", vote("out_valid"), [(f"out_{name}", width) for name, width in TOKEN])]
PIPE += [("pipeline", "u_rate", f"s{stage}_valid",
          [(f"s{stage}_{name}", width) for name, width in TOKEN]) for stage in range(1, 6)]
PIPE += [("pipeline", "u_rate", "o_valid", [(f"o_{name}", width) for name, width in TOKEN]),
         ("boundary", "u_rate", vote("out_valid"), [(f"out_{name}", width) for name, width in TOKEN])]
PIPE += [("token", "u_coder", "i_valid", [(f"i_{name}", width) for name, width in TOKEN]),
         ("pipeline", "u_coder", "p_valid", [(f"p_{name}", width) for name, width in TOKEN[:5]]),
         ("pipeline", "u_coder", "m_valid", [(f"m_{name}", width) for name, width in TOKEN[:5]])]


def pipe_rows():
    rows = []
    for head in (0, 1):
        for group, unit, valid, registers in PIPE:
            for name, width in registers:
                rows.append(("pipe", f"g_head[{head}].{unit}.{name}", width, "core",
                             f"head={head},group={group},valid={valid}"))
    return rows


# ----------------------------------------------------------------------------
# Testbench hooks
# ----------------------------------------------------------------------------
DOMAINS = ("core", "hram", "link", "cap", "up", "osc", "rx_a", "rx_b")
RAM_ARRAY = {"fifo": "mem", "filt": "mem", "flick": "mem", "coder_body": "body_mem",
             "coder_desc": "desc_mem", "ring_stage": "stage_mem", "host_count": "store",
             "framer": "buffer"}


def fields(extra):
    return dict(item.split("=") for item in extra.split(",")) if extra != "-" else {}


def monitor(site, kind, path, extra):
    """Read and write watch of one RAM site: outcome 1 read, 2 overwritten."""
    ram = f"tb.dut.{path}"
    lines = [f"    int ram_word_{site} = -1, ram_upset_{site} = -1;"]
    if kind == "fifo":
        top = int(fields(extra)["aw"]) - 1
        lines += [
            f"    int ram_arm_{site} = -1, ram_last_{site} = 0;",
            f"    bit ram_wrote_{site} = 1'b0;",
            f"    always @(posedge {ram}.wclk) begin",
            f"        ram_wrote_{site} = {ram}.w_fire;",
            f"        ram_last_{site}  = {ram}.wbin[{top}:0];",
            "    end",
            f"    always @(negedge {ram}.wclk)",
            f"        if (ram_arm_{site} >= 0 && ram_wrote_{site}) begin",
            f"            {ram}.mem[ram_last_{site}][ram_arm_{site}] <= !{ram}.mem[ram_last_{site}][ram_arm_{site}];",
            f"            ram_word_{site} = ram_last_{site};",
            f"            ram_arm_{site}  = -1;",
            f"            ram_placed(ram_upset_{site}, ram_word_{site});",
            "        end",
            f"    always @(posedge {ram}.rclk)",
            f"        if (ram_word_{site} >= 0 && {ram}.issue && {ram}.rbin[{top}:0] == ram_word_{site}) begin",
            f"            ram_seen(ram_upset_{site}, 1);",
            f"            ram_word_{site} = -1;",
            "        end"]
        return lines
    if kind == "filt":
        info = fields(extra)
        word_class, block = int(info["class"]), int(info["block"])
        unit = "tb.dut." + path.rsplit(".g_class", 1)[0]
        read = (f"{unit}.rd_en[2][{word_class}] && {unit}.rd_blk[2][{3 * word_class + 2}:{3 * word_class}]"
                f" == 3'd{block} && {ram}.raddr == ram_word_{site}")
        write = f"{ram}.we && {ram}.waddr == ram_word_{site}"
        clock = f"{ram}.clk"
    elif kind == "flick":
        unit = "tb.dut." + path.rsplit(".g_ram", 1)[0]
        block = int(fields(extra)["block"])
        read = f"{unit}.a_op && {unit}.a_block == 2'd{block} && {unit}.a_addr == ram_word_{site}"
        write = f"{ram}.write && {ram}.write_at == ram_word_{site}"
        clock = f"{unit}.clk"
    elif kind == "host_count":
        read = f"{ram}.visit == ram_word_{site}"
        write = f"{ram}.write_en && {ram}.write_slot == ram_word_{site}"
        clock = f"{ram}.clk"
    else:
        return lines
    # a write on the edge of a read wins, as the bypass takes the written word
    lines += [
        f"    always @(posedge {clock})",
        f"        if (ram_word_{site} >= 0) begin",
        f"            if ({write}) begin",
        f"                ram_seen(ram_upset_{site}, 2);",
        f"                ram_word_{site} = -1;",
        f"            end else if ({read}) begin",
        f"                ram_seen(ram_upset_{site}, 1);",
        f"                ram_word_{site} = -1;",
        "            end",
        "        end"]
    return lines


def hooks(rows, clocks):
    flip, agree, busy, arm, watch, ready, peek, words = [], [], [], [], [], [], [], []
    for site, (kind, path, width, where, extra) in enumerate(rows):
        name = f"tb.dut.{path}"
        if kind == "tmr":
            flip.append(f"            {site}: case (copy_request)")
            for k in range(3):
                target = f"{name}.copy{k}[index_request]"
                flip.append(f"                {k}: {target} <= !{target};")
            flip.append("            endcase")
            agree.append(f"            {site}: site_answer = {name}.copy0 == {name}.copy1 && "
                         f"{name}.copy1 == {name}.copy2;")
            busy.append(f"            {site}: site_answer = {name}.rst != 3'b000;")
            if "flag=1" in extra:
                copies = [f"{name}.copy{k}[index_request]" for k in range(3)]
                ready.append(f"            {site}: begin site_answer = ({copies[0]} & {copies[1]}) | "
                             f"({copies[1]} & {copies[2]}) | ({copies[0]} & {copies[2]}); site_time = 0; end")
        elif kind == "sync":
            meta, stable = f"{name}.meta[index_request]", f"{name}.stable[index_request]"
            flip.append(f"            {site}: if (copy_request == 0) {meta} <= !{meta}; "
                        f"else {stable} <= !{stable};")
            busy.append(f"            {site}: site_answer = {name}.rst;")
        elif kind == "rstsync":
            flip.append(f"            {site}: {name}[index_request] <= !{name}[index_request];")
        elif kind == "pipe":
            info = fields(extra)
            instance = f"tb.dut.g_head[{info['head']}]." + path.split(".", 1)[1].rsplit(".", 1)[0]
            valid = ("1'b1" if info["valid"] == "1" else info["valid"].replace("@", instance)
                     if "@" in info["valid"] else f"{instance}.{info['valid']}")
            target = name if int(width) == 1 else f"{name}[index_request]"
            flip.append(f"            {site}: {target} <= !{target};")
            ready.append(f"            {site}: begin site_answer = {valid}; site_time = "
                         f"tb.dut.g_head[{info['head']}].u_rx.u_link.u_drain.last_time; end")
        elif kind == "fifo":
            arm.append(f"            {site}: begin ram_arm_{site} = index_request; "
                       f"ram_upset_{site} = upset_request; site_answer = 1'b1; end")
            watch += monitor(site, kind, path, extra)
        else:
            target = f"{name}.{RAM_ARRAY[kind]}[word_request][index_request]"
            flip.append(f"            {site}: {target} <= !{target};")
            if kind == "host_count":
                peek.append(f"            {site}: return {{25'd0, {name}.{RAM_ARRAY[kind]}[word]}};")
                words.append(f"            {site}: return {width.split('x')[0]};")
            if kind in ("filt", "flick", "host_count"):
                arm.append(f"            {site}: begin ram_word_{site} = word_request; "
                           f"ram_upset_{site} = upset_request; site_answer = 1'b1; end")
                watch += monitor(site, kind, path, extra)
    edges = []
    for number, domain in enumerate(DOMAINS):
        clock = clocks.get(domain)
        if clock:
            edges.append(f"            {number}: if (rising) @(posedge tb.dut.{clock}); "
                         f"else @(negedge tb.dut.{clock});")

    def block(trigger, body, default):
        return ([f"    always @({trigger})", "        case (site_request)"] + body
                + [f"            default: {default}", "        endcase", ""])

    # Each request runs in its own process rather than inside the injection
    # loop, which keeps the loop's coroutine small enough to compile.
    text = ["// Generated by tb/upset/targets.py from the elaborated image.", "",
            f"    localparam int SITES = {len(rows)};", "",
            "    int   site_request, copy_request, index_request, word_request, upset_request;",
            "    int   site_time;",
            "    bit   site_answer;",
            "    event flip_request, agree_request, busy_request, arm_request, ready_request;", ""]
    text += block("flip_request", flip, ";")
    text += block("agree_request", agree, "site_answer = 1'b1;")
    text += block("busy_request", busy, "site_answer = 1'b0;")
    text += block("arm_request", arm, "site_answer = 1'b0;")
    text += block("ready_request", ready, "site_answer = 1'b0;")
    text += ["    task automatic clock_edge(input int domain, input bit rising);",
             "        case (domain)"] + edges + [
             "            default: $fatal(1, \"upset: no clock for domain %0d\", domain);",
             "        endcase", "    endtask", ""]

    # counter RAM words as stored, for the repair check
    text += ["    function automatic logic [63:0] peek_word(input int site, input int word);",
             "        case (site)"] + peek + [
             "            default: return '1;",
             "        endcase", "    endfunction", "",
             "    function automatic int peek_words(input int site);",
             "        case (site)"] + words + [
             "            default: return 0;",
             "        endcase", "    endfunction", ""] + watch
    return "\n".join(text) + "\n"


def main(argv):
    if len(argv) != 1:
        print(__doc__.strip())
        return 2
    build = os.path.abspath(argv[0])
    os.makedirs(build, exist_ok=True)
    design = Design(elaborate(build))
    instances = design.instances()
    by_path = {path: (module, pins, parent, parent_module)
               for path, module, pins, parent, parent_module in instances}

    def source(path, net):
        """Follow a net up through ports to the module that drives it."""
        while path in by_path:
            module, pins, parent, parent_module = by_path[path]
            if net not in design.ports(module) or pins.get(net) is None:
                break
            net, path = pins[net], parent
        return path, net

    clocks = {}

    def domain(path, port):
        module, pins, parent, _ = by_path[path]
        where, net = source(parent, pins.get(port))
        name = f"?{where}:{net}"
        if net in CLOCK_DOMAINS and where == "":
            name = CLOCK_DOMAINS[net]
        head = re.search(r"^g_head\[(\d)\]\.u_rx$", where)
        if head and net == "rx_clk":
            name = "rx_" + "ab"[int(head.group(1))]
        clocks.setdefault(name, f"{where}.{net}" if where else net)
        return name

    def head_of(path):
        match = re.search(r"g_head\[(\d)\]", path)
        return match.group(1) if match else "-"

    rows = []
    for path, module, pins, parent, _ in instances:
        base = module.get("origName", module["name"])
        params = design.params(module)
        if base in ("tmr_reg", "tmr_reg_copies"):
            rows.append(("tmr", path, params["W"], domain(path, "clk"), "-"))
        elif base == "pipe_copies":
            rows.append(("tmr", path, params.get("W", 1), domain(path, "clk"), "flag=1"))
        elif base in ("sync_level_tmr", "sync_level_copies"):
            for k in range(3):
                rows.append(("sync", f"{path}.u_s{k}", params["W"], domain(path, "clk"), "-"))
        elif base == "rst_sync3":
            for k in range(3):
                rows.append(("rstsync", f"{path}.g_copy[{k}].chain", params.get("STAGES", 3),
                             domain(path, "clk"), "-"))
        elif base == "afifo" and re.search(r"_reports\.u_fifo$", path):
            # A report queue is written only when a RAM error is found, so a
            # word upset there would wait for a write that never comes.
            continue
        elif base == "afifo":
            width, depth = params["W"], params["AW"]
            checks = next(r for limit, r in ((4, 3), (11, 4), (26, 5), (57, 6), (120, 7))
                          if width <= limit) if width <= 120 else 8
            rows.append(("fifo", path, f"{1 << depth}x{width + checks + 1}",
                         domain(path, "wclk") + ">" + domain(path, "rclk"), f"aw={depth}"))
        elif base == "filt_ram":
            match = re.search(r"g_class\[(\d+)\]\.g_block\[(\d+)\]\.u_ram$", path)
            word_class, block = int(match.group(1)), int(match.group(2))
            rows.append(("filt", path, "512x36", domain(path, "clk"),
                         f"head={head_of(path)},class={word_class},block={block},"
                         f"ram={5 * word_class + block}"))
        elif base == "flick":
            for g in range(3):
                rows.append(("flick", f"{path}.g_ram[{g}]", "512x36", domain(path, "clk"),
                             f"head={head_of(path)},block={g},ram={50 + g}"))
        elif base == "coder":
            rows.append(("coder_body", path, "256x63", domain(path, "clk"), f"head={head_of(path)}"))
            rows.append(("coder_desc", path, "4x56", domain(path, "clk"), f"head={head_of(path)}"))
        elif base == "ring":
            rows.append(("ring_stage", path, "64x72", domain(path, "hram_clk"), "-"))
        elif base == "host_count":
            rows.append(("host_count", path, "32x39", domain(path, "clk"), "ram=148"))
        elif base == "host_framer":
            rows.append(("framer", path, "1024x14", domain(path, "clk"), "-"))

    rows += pipe_rows()
    unknown = [row for row in rows if "?" in str(row[3])]
    with open(os.path.join(build, "targets.tsv"), "w") as handle:
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    with open(os.path.join(build, "clocks.tsv"), "w") as handle:
        for name, net in sorted(clocks.items()):
            handle.write(f"{name}\t{net}\n")
    tally = Counter((row[0], row[3]) for row in rows)
    for (kind, where), count in sorted(tally.items()):
        print(f"{kind:11s} {where:12s} {count:5d}")
    bits = sum(row[2] for row in rows if row[0] == "tmr")
    flag_bits = sum(row[2] for row in rows if row[0] == "tmr" and row[4] == "flag=1")
    pipe_bits = sum(row[2] for row in rows if row[0] == "pipe")
    print(f"{len(rows)} sites, {sum(1 for r in rows if r[0] == 'tmr')} tmr_reg instances "
          f"holding {bits} protected bits ({flag_bits} of them boundary flags), "
          f"{pipe_bits} unprotected token-path bits, {len(unknown)} with an unknown clock")
    for row in unknown[:10]:
        print("unknown clock:", row[1], row[3])
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
