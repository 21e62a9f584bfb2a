# ============================================================================
# seed_place.py
# nextpnr pre-place seed from the placement of the relaxed netlist
# ============================================================================
# Run by nextpnr-ecp5 --pre-place after capture_place.py. SEED_PLACED names
# the written placement of the same netlist with its LSR nets removed
# (flow/relax_lsr.py), which the static placer legalises close to its
# solver positions. A logic tile holds flip-flops of one clock and LSR net
# only, so in every tile the flip-flops of the largest clock and LSR set
# keep their seat, and every packed cluster with a flip-flop of another set
# is left to the placer. Seated cells are bound weakly, which the placer
# treats as fixed and its refinement may still move.

import json
import os
from collections import Counter, defaultdict


def ports(cell):
    items = iter(cell.ports)
    while True:
        try:
            pair = next(items)
        except StopIteration:
            return
        yield str(pair.first), pair.second


def net_name(cell, port):
    for name, info in ports(cell):
        if name == port:
            return str(info.net.name) if info.net is not None else None
    return None


seed = json.load(open(os.environ["SEED_PLACED"]))["modules"]["top"]["cells"]
seat = {name: entry["attributes"].get("NEXTPNR_BEL") for name, entry in seed.items()}

bels = {}
for bel in ctx.getBels():
    bels[str(bel)] = bel

cells = {}
taken = set()
for name, cell in ctx.cells:
    cells[name] = cell
    if "BEL" in cell.attrs:
        taken.add(str(cell.attrs["BEL"]))

# packed clusters: a flip-flop on the DI input of its LUT or carry cell, and
# carry cells joined by their carry nets
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


def union(a, b):
    ra, rb = find(a), find(b)
    if ra != rb:
        parent[ra] = rb


carry_nets = defaultdict(list)
for name, cell in cells.items():
    kind = str(cell.type)
    if kind == "TRELLIS_FF":
        for port, info in ports(cell):
            if port == "DI" and info.net is not None and info.net.driver.cell is not None:
                union(name, str(info.net.driver.cell.name))
    elif kind == "TRELLIS_COMB":
        for port, info in ports(cell):
            if port in ("FCI", "FCO") and info.net is not None:
                carry_nets[str(info.net.name)].append(name)
for members in carry_nets.values():
    for other in members[1:]:
        union(members[0], other)

# largest clock and LSR set of every tile
def tile(site):
    x, y, _ = site.split("/", 2)
    return (x, y)


def tile_xy(site):
    x, y, _ = site.split("/", 2)
    return (int(x[1:]), int(y[1:]))


sets = defaultdict(Counter)
ff_set = {}
for name, cell in cells.items():
    if str(cell.type) != "TRELLIS_FF" or seat.get(name) is None:
        continue
    ff_set[name] = (net_name(cell, "CLK"), net_name(cell, "LSR"))
    sets[tile(seat[name])][ff_set[name]] += 1
# A carry chain cannot move by itself once its neighbours are seated, so
# the set of a chain's flip-flops wins its tiles, then the largest set.
chain_roots = {find(name) for name, cell in cells.items()
               if str(cell.type) == "TRELLIS_COMB" and "MODE" in cell.params and str(cell.params["MODE"]) == "CCU2"}
chain_sets = defaultdict(Counter)
for name, key in ff_set.items():
    if find(name) in chain_roots:
        chain_sets[tile(seat[name])][key] += 1
keep_set = {}
for t, counts in sets.items():
    keep_set[t] = (chain_sets[t] or counts).most_common(1)[0][0]

dropped = set()
for name, key in ff_set.items():
    if key != keep_set[tile(seat[name])]:
        dropped.add(find(name))

# seat every cell of a kept cluster
members = defaultdict(list)
for name in cells:
    members[find(name)].append(name)

used = {}
tile_set = {}
bound, left = 0, 0
for name, cell in cells.items():
    site = seat.get(name)
    if cell.bel is not None and str(cell.bel) not in ("", "None"):
        used[str(cell.bel)] = name
        continue
    if site is None or site in taken or site not in bels or find(name) in dropped:
        left += 1
        continue
    ctx.bindBel(bels[site], cell, STRENGTH_WEAK)
    used[site] = name
    if name in ff_set:
        tile_set[tile_xy(site)] = ff_set[name]
    bound += 1
for site in taken:
    used[site] = "capture"

# Move each dropped flip-flop, alone or with the LUT on its DI input, to the
# nearest tile of its own set or without flip-flops. Carry chains are left
# to the placer.
def ce_of(name):
    return net_name(cells[name], "CE") if name in cells else None


def try_seat(group, tile_xy, target_set):
    x, y = tile_xy
    ff_name = [n for n in group if str(cells[n].type) == "TRELLIS_FF"][0]
    comb = [n for n in group if n != ff_name]
    for slice_name in "ABCD":
        for lc in (0, 1):
            ff_site = f"X{x}/Y{y}/SLICE{slice_name}.FF{lc}"
            comb_site = f"X{x}/Y{y}/SLICE{slice_name}.K{lc}"
            if ff_site not in bels or ff_site in used or (comb and comb_site in used):
                continue
            other = used.get(f"X{x}/Y{y}/SLICE{slice_name}.FF{1 - lc}")
            if other is not None and other != "capture" and ce_of(other) != ce_of(ff_name):
                continue
            ctx.bindBel(bels[ff_site], cells[ff_name], STRENGTH_WEAK)
            if comb:
                ctx.bindBel(bels[comb_site], cells[comb[0]], STRENGTH_WEAK)
            if ctx.isBelLocationValid(bels[ff_site], False) and \
               (not comb or ctx.isBelLocationValid(bels[comb_site], False)):
                used[ff_site] = ff_name
                if comb:
                    used[comb_site] = comb[0]
                tile_set[(x, y)] = target_set
                return True
            ctx.unbindBel(bels[ff_site])
            if comb:
                ctx.unbindBel(bels[comb_site])
    return False


# tiles with a free flip-flop site
free_ff = Counter()
for site in bels:
    if ".FF" in site and site not in used:
        free_ff[tile_xy(site)] += 1
open_tiles = [t for t, n in free_ff.items() if n > 0]

moved, unmoved = 0, 0
kept_back = Counter()
for root in sorted(dropped):
    group = members[root]
    kinds = Counter(str(cells[n].type) for n in group)
    plain = kinds["TRELLIS_FF"] == 1 and kinds["TRELLIS_COMB"] <= 1 and len(group) == kinds["TRELLIS_FF"] + kinds["TRELLIS_COMB"]
    if plain:
        ff_name = [n for n in group if str(cells[n].type) == "TRELLIS_FF"][0]
        if any("MODE" in cells[n].params and str(cells[n].params["MODE"]) not in ("LOGIC", "") for n in group):
            plain = False
    if not plain or seat.get(ff_name) is None:
        unmoved += 1
        kept_back["chain" if root in chain_roots else "other"] += 1
        continue
    target_set = ff_set[ff_name]
    x0, y0 = (int(part[1:]) for part in tile(seat[ff_name]))
    candidates = [t for t in open_tiles if tile_set.get(t) in (None, target_set)]
    candidates.sort(key=lambda t: max(abs(t[0] - x0), abs(t[1] - y0)))
    done = False
    for x, y in candidates:
        if try_seat(group, (x, y), target_set):
            done = True
            break
    if done:
        moved += 1
        bound += len(group)
        left -= len(group)
    else:
        unmoved += 1
        kept_back["no tile"] += 1

invalid = [site for site in {seat[name] for name in cells if seat.get(name) in bels}
           if not ctx.isBelLocationValid(bels[site], False)]
print(f"seed_place: {bound} cells seated, {left} left to the placer, "
      f"{len(dropped)} clusters off their tile, {moved} moved to a tile of their set, "
      f"{unmoved} left to the placer {dict(kept_back)}, {len(invalid)} invalid sites")
assert not invalid, f"seed_place: invalid seat {invalid[0]}"
