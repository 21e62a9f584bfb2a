# ============================================================================
# legalise_sets.py
# Placement by control set from the relaxed netlist's placement
# ============================================================================
# Run by nextpnr-ecp5 --pre-place after capture_place.py. SEED_PLACED names
# the written placement of the same netlist with its LSR nets removed
# (flow/relax_lsr.py). In that placement a tile may hold flip-flops of
# several clock and LSR sets, which the real netlist forbids. Within each
# window of tiles the logic cells are dealt out again: every tile takes one
# set, each slice one clock enable, and cells stay as near their relaxed
# seat as the window allows. Carry and RAM slices keep their seats and fix
# their tile's set. Every cell is bound weakly, so the placer's refinement
# may still move it.

import json
import os
from collections import Counter, defaultdict

WINDOW = int(os.environ.get("SET_WINDOW", "8"))


def ports(cell):
    items = iter(cell.ports)
    while True:
        try:
            pair = next(items)
        except StopIteration:
            return
        yield str(pair.first), pair.second


def net_of(cell, port):
    for name, info in ports(cell):
        if name == port:
            return str(info.net.name) if info.net is not None else None
    return None


def param(cell, name, default=""):
    return str(cell.params[name]).strip() if name in cell.params else default


def split_site(site):
    x, y, rest = site.split("/", 2)
    return int(x[1:]), int(y[1:]), rest


seed = json.load(open(os.environ["SEED_PLACED"]))["modules"]["top"]["cells"]
seat = {name: entry["attributes"].get("NEXTPNR_BEL") for name, entry in seed.items()}

bel_names = set()
for bel in ctx.getBels():
    bel_names.add(str(bel))
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
bound = {}
for name, cell in cells.items():
    if cell.bel is not None and str(cell.bel) not in ("", "None"):
        bound[str(cell.bel)] = name
    elif "BEL" in cell.attrs:
        bound[str(cell.attrs["BEL"])] = name
prebound = set(bound.values())

# ----------------------------------------------------------------------------
# Cells of every slice in the relaxed placement
# ----------------------------------------------------------------------------
slices = defaultdict(dict)
other = []
for name, cell in cells.items():
    if name in prebound:
        continue
    site = seat.get(name)
    assert site is not None and site in bel_names, f"legalise_sets: no relaxed seat for {name}"
    x, y, rest = split_site(site)
    if rest.startswith("SLICE") and str(cell.type) in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        slices[(x, y, rest[5])][rest[7:]] = name
    else:
        other.append((name, site))


def tile_key(name):
    cell = cells[name]
    return (net_of(cell, "CLK"), net_of(cell, "LSR"), param(cell, "CLKMUX", "CLK"),
            param(cell, "LSRMUX", "LSR"), param(cell, "SRMODE", "LSR_OVER_CE"))


def slice_key(name):
    cell = cells[name]
    return (net_of(cell, "CE"), param(cell, "CEMUX", "CE"), param(cell, "GSR", "DISABLED"))


def driver_of(name, port):
    for pname, info in ports(cells[name]):
        if pname == port and info.net is not None and info.net.driver.cell is not None:
            return str(info.net.driver.cell.name)
    return None


# A flip-flop in a carry or RAM slice that its own LC's cell does not drive
# is free to leave that slice.
def detach(content):
    free = []
    for lc in (0, 1):
        ff = content.get(f"FF{lc}")
        if ff is not None and driver_of(ff, "DI") != content.get(f"K{lc}"):
            free.append(content.pop(f"FF{lc}"))
    return free


def anchored(content):
    for bel, name in content.items():
        cell = cells[name]
        if str(cell.type) == "TRELLIS_RAMW":
            return True
        if str(cell.type) == "TRELLIS_COMB" and param(cell, "MODE", "LOGIC") != "LOGIC":
            return True
    return False


# every logic tile of the device, and the slices held before this script
logic_tiles = defaultdict(set)
for site in bel_names:
    if "/SLICE" in site and site.endswith(".K0"):
        x, y, rest = split_site(site)
        logic_tiles[(x, y)].add(rest[5])
tile_fixed = {}
tile_used = defaultdict(set)
for site, name in bound.items():
    if "/SLICE" in site:
        x, y, rest = split_site(site)
        tile_used[(x, y)].add(rest[5])
        if str(cells[name].type) == "TRELLIS_FF":
            tile_fixed.setdefault((x, y), tile_key(name))

# Carry and RAM slices form clusters: carry cells joined by their carry
# nets, RAM cells by their tile, and the flip-flops of each slice with them.
parent = {}


def find(key):
    while parent.get(key, key) != key:
        parent[key] = parent.get(parent[key], parent[key])
        key = parent[key]
    return key


def union(a, b):
    ra, rb = find(a), find(b)
    if ra != rb:
        parent[ra] = rb


anchor_slices = [key for key, content in slices.items() if anchored(content)]
detached = []
for key in anchor_slices:
    detached.extend((key[:2], name) for name in detach(slices[key]))
carry_slice = {}
for key in anchor_slices:
    for bel, name in slices[key].items():
        cell = cells[name]
        if str(cell.type) == "TRELLIS_COMB" and param(cell, "MODE", "LOGIC") == "CCU2":
            for port in ("FCI", "FCO"):
                net = net_of(cell, port)
                if net is not None:
                    if net in carry_slice:
                        union(key, carry_slice[net])
                    carry_slice[net] = key
        elif str(cell.type) == "TRELLIS_RAMW" or param(cell, "MODE", "LOGIC") == "DPRAM":
            union(key, ("ram", key[0], key[1]))
clusters = defaultdict(list)
for key in anchor_slices:
    clusters[find(key)].append(key)


def cluster_sets(members):
    found = Counter()
    for key in members:
        for bel, name in slices[key].items():
            if str(cells[name].type) == "TRELLIS_FF":
                found[tile_key(name)] += 1
    return found


# A tile whose anchored flip-flops hold several sets keeps its largest and
# moves every other cluster, whole, to the nearest place where its slices
# are free of anchors and their tiles take its set.
tile_sets = defaultdict(Counter)
tile_clusters = defaultdict(set)
for root, members in clusters.items():
    for key in members:
        tile_clusters[key[:2]].add(root)
        for bel, name in slices[key].items():
            if str(cells[name].type) == "TRELLIS_FF":
                tile_sets[key[:2]][tile_key(name)] += 1
to_move = set()
for t, counts in tile_sets.items():
    keep = tile_fixed.get(t) or counts.most_common(1)[0][0]
    for root in tile_clusters[t]:
        sets_here = Counter()
        for key in clusters[root]:
            if key[:2] == t:
                for bel, name in slices[key].items():
                    if str(cells[name].type) == "TRELLIS_FF":
                        sets_here[tile_key(name)] += 1
        if any(k != keep for k in sets_here):
            to_move.add(root)

anchor_at = {}
for root, members in clusters.items():
    if root in to_move:
        continue
    for key in members:
        anchor_at[key] = root
        tile_used[key[:2]].add(key[2])
    for k, t in ((k, key[:2]) for key in members for k in cluster_sets([key])):
        tile_fixed.setdefault(t, k)

relocated, stuck = 0, []
shift = {}
for root in sorted(to_move, key=lambda r: -len(clusters[r])):
    members = clusters[root]
    sets_of = {key: cluster_sets([key]) for key in members}
    if any(len(c) > 1 for c in sets_of.values()):
        stuck.append(root)
        continue
    x0, y0 = members[0][:2]
    done = False
    for radius in range(0, 40):
        ring = [(dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                if max(abs(dx), abs(dy)) == radius]
        for dx, dy in ring:
            fits = True
            for key in members:
                t = (key[0] + dx, key[1] + dy)
                if key[2] not in logic_tiles.get(t, ()) or key[2] in tile_used[t]:
                    fits = False
                    break
                wanted = sets_of[key]
                if wanted and tile_fixed.get(t, next(iter(wanted))) != next(iter(wanted)):
                    fits = False
                    break
            if not fits:
                continue
            for key in members:
                t = (key[0] + dx, key[1] + dy)
                tile_used[t].add(key[2])
                anchor_at[(t[0], t[1], key[2])] = root
                if sets_of[key]:
                    tile_fixed.setdefault(t, next(iter(sets_of[key])))
            shift[root] = (dx, dy)
            done = True
            break
        if done:
            break
    if done:
        relocated += 1
    else:
        stuck.append(root)

placement = {}
for root, members in clusters.items():
    dx, dy = shift.get(root, (0, 0))
    for x, y, letter in members:
        for bel, name in slices[(x, y, letter)].items():
            placement[name] = f"X{x + dx}/Y{y + dy}/SLICE{letter}.{bel}"
for root in stuck:
    for key in clusters[root]:
        for name in slices[key].values():
            placement.pop(name, None)
stuck_cells = sum(len(slices[key]) for root in stuck for key in clusters[root])

# Every other slice gives two logic cells (LCs), a LUT and the flip-flop
# beside it.
lcs = []
for (x, y, letter), content in slices.items():
    if anchored(content):
        continue
    for lc in (0, 1):
        comb, ff = content.get(f"K{lc}"), content.get(f"FF{lc}")
        if ff is not None and comb is not None and driver_of(ff, "DI") == comb:
            lcs.append({"comb": comb, "ff": ff, "home": (x, y), "tkey": tile_key(ff), "skey": slice_key(ff)})
            continue
        if ff is not None:
            lcs.append({"comb": None, "ff": ff, "home": (x, y), "tkey": tile_key(ff), "skey": slice_key(ff)})
        if comb is not None:
            lcs.append({"comb": comb, "ff": None, "home": (x, y), "tkey": None, "skey": None})
for home, ff in detached:
    lcs.append({"comb": None, "ff": ff, "home": home, "tkey": tile_key(ff), "skey": slice_key(ff)})


def free_slices(tile):
    return sorted(logic_tiles[tile] - tile_used[tile])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Deal out one window
# ----------------------------------------------------------------------------
# Flip-flop LCs of one tile set and clock enable are paired into slices.
# Tiles go to sets by how many of a set's LCs they held, and a set's slices
# to the nearest tile of the set. LUT-only LCs fill what is left, nearest
# first. What does not fit is returned.
def deal(tiles, window_lcs):
    groups = defaultdict(list)
    plain = []
    for lc in window_lcs:
        if lc["ff"] is None:
            plain.append(lc)
        else:
            groups[(lc["tkey"], lc["skey"])].append(lc)
    slice_groups = defaultdict(list)
    for (tkey, skey), members in groups.items():
        members.sort(key=lambda lc: lc["home"])
        for i in range(0, len(members), 2):
            slice_groups[tkey].append(members[i:i + 2])

    capacity = {t: free_slices(t) for t in tiles}
    owner = {t: tile_fixed[t] for t in tiles if t in tile_fixed}
    need = {k: len(v) for k, v in slice_groups.items()}
    for t, k in owner.items():
        if k in need:
            need[k] -= len(capacity[t])
    homes = defaultdict(Counter)
    for k, sgs in slice_groups.items():
        for sg in sgs:
            for lc in sg:
                homes[k][lc["home"]] += 1
    open_tiles = [t for t in tiles if t not in owner and capacity[t]]
    while True:
        best = None
        for k, left in need.items():
            if left <= 0:
                continue
            for t in open_tiles:
                score = homes[k][t]
                if best is None or score > best[0]:
                    best = (score, t, k)
        if best is None:
            break
        _, t, k = best
        owner[t] = k
        open_tiles.remove(t)
        need[k] -= len(capacity[t])

    spill = []
    result = []
    slots = {t: list(capacity[t]) for t in tiles}
    for k, sgs in slice_groups.items():
        mine = [t for t in tiles if owner.get(t) == k]
        for sg in sgs:
            home = sg[0]["home"]
            mine.sort(key=lambda t: distance(t, home))
            target = next((t for t in mine if slots[t]), None)
            if target is None:
                spill.extend(sg)
                continue
            letter = slots[target].pop(0)
            for lc_index, lc in enumerate(sg):
                result.append((lc, target, letter, lc_index))
            if len(sg) == 1:
                result.append((None, target, letter, 1))

    # LUT-only LCs into the free halves, beside lone flip-flops and into the
    # remaining slices
    halves = [(t, letter, 1) for lc, t, letter, i in result if lc is None]
    halves += [(t, letter, i) for lc, t, letter, i in result if lc is not None and lc["comb"] is None]
    result = [r for r in result if r[0] is not None]
    for t in tiles:
        for letter in slots[t]:
            halves.append((t, letter, 0))
            halves.append((t, letter, 1))
    plain.sort(key=lambda lc: lc["home"])
    taken = set()
    by_tile = defaultdict(list)
    for index, (t, letter, i) in enumerate(halves):
        by_tile[t].append(index)
    for lc in plain:
        home = lc["home"]
        for t in sorted(by_tile, key=lambda t: distance(t, home)):
            free = [i for i in by_tile[t] if i not in taken]
            if free:
                taken.add(free[0])
                t, letter, i = halves[free[0]]
                result.append((lc, t, letter, i))
                break
        else:
            spill.append(lc)
    return result, spill


def commit(result):
    for lc, t, letter, i in result:
        x, y = t
        if lc["comb"]:
            placement[lc["comb"]] = f"X{x}/Y{y}/SLICE{letter}.K{i}"
        if lc["ff"]:
            placement[lc["ff"]] = f"X{x}/Y{y}/SLICE{letter}.FF{i}"


# Windows of WINDOW x WINDOW tiles in rows; what spills from one window is
# dealt again with the next one to its right, and at a row's end with the
# window below it.
by_window = defaultdict(list)
for lc in lcs:
    by_window[(lc["home"][0] // WINDOW, lc["home"][1] // WINDOW)].append(lc)
windows = defaultdict(list)
for t in logic_tiles:
    windows[(t[0] // WINDOW, t[1] // WINDOW)].append(t)

carried = []
spilled_total = 0
occupied = defaultdict(set)
for wy in range(0, max(w[1] for w in windows) + 1):
    row = sorted((w for w in windows if w[1] == wy), reverse=bool(wy % 2))
    for w in row:
        tiles = windows[w]
        result, carried = deal(tiles, by_window.pop(w, []) + carried)
        spilled_total += len(carried)
        commit(result)
        for lc, t, letter, i in result:
            occupied[t].add(letter)
        for t in tiles:
            tile_used[t] |= occupied[t]
left_over = carried + [lc for rest in by_window.values() for lc in rest]

# ----------------------------------------------------------------------------
# Bind
# ----------------------------------------------------------------------------
for name, site in other:
    placement[name] = site
count = 0
for name, site in placement.items():
    if site in bound:
        continue
    ctx.bindBel(site, cells[name], STRENGTH_WEAK)
    bound[site] = name
    count += 1

tiles_checked = {split_site(site)[:2] for site in placement.values() if "/SLICE" in site}
invalid = [t for t in tiles_checked
           if not ctx.isBelLocationValid(f"X{t[0]}/Y{t[1]}/SLICEA.K0", False)]
steps = Counter()
for name, site in placement.items():
    if "/SLICE" in site:
        a, b = split_site(site)[:2], split_site(seat[name])[:2]
        steps[min(abs(a[0] - b[0]) + abs(a[1] - b[1]), 9)] += 1
print(f"legalise_sets: {count} cells bound, tile distance from the relaxed seat "
      f"{dict(sorted(steps.items()))} (9 = 9 or more)")
print(f"legalise_sets: {len(to_move)} carry or RAM clusters off a tile of another set, "
      f"{relocated} moved, {len(stuck)} left to the placer ({stuck_cells} cells)")
print(f"legalise_sets: {spilled_total} LC spills between windows, {len(left_over)} LCs left to the placer, "
      f"{len(invalid)} invalid tiles")
for t in invalid[:4]:
    for letter in "ABCD":
        for bel in ("K0", "K1", "FF0", "FF1", "RAMW"):
            name = bound.get(f"X{t[0]}/Y{t[1]}/SLICE{letter}.{bel}")
            if name is None:
                continue
            cell = cells[name]
            detail = (tile_key(name), slice_key(name)) if str(cell.type) == "TRELLIS_FF" else param(cell, "MODE", "LOGIC")
            print(f"legalise_sets: X{t[0]}/Y{t[1]} {letter}.{bel} {str(cell.type)} {detail}")
assert not invalid, f"legalise_sets: invalid tile X{invalid[0][0]}/Y{invalid[0][1]}"
