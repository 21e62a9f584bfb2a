# ============================================================================
# legalise_regions.py
# Placement by control set and copy box from the relaxed placement
# ============================================================================
# Run by nextpnr-ecp5 --pre-place after capture_place.py. SEED_PLACED names
# the written placement of the same netlist with its LSR nets removed
# (flow/relax_lsr.py). In that placement a tile may hold flip-flops of
# several clock and LSR sets, which the real netlist forbids. Within each
# window of tiles the logic cells are dealt out again: every tile takes one
# set, each slice one clock enable, and cells stay as near their relaxed
# seat as the window allows. Carry and RAM slices keep their seats and fix
# their tile's set. Every cell is bound weakly, so the placer's refinement
# may still move it. A held cell is fixed instead, because the refinement
# moved some held cells out of their boxes when they were bound weakly or
# strongly.
#
# A cell that flow/floorplan.py holds carries its region's name in the
# attribute REGION. It is dealt out only to tiles inside that box, and the
# relaxed netlist, which the packer pairs differently, may have seated it
# outside, so its seat is first drawn to the nearest tile of the box.
#
# The packer numbers the carry feed cells it adds ($nextpnr_CCU2C_n) in a
# different order for the two netlists, and pairs a flip-flop with the LUT
# on its DI input only where their sets allow. Feed cells are therefore
# matched by what they connect to, and every pair is taken from the real
# netlist.

import json
import os
from collections import Counter, defaultdict

WINDOW = int(os.environ.get("SET_WINDOW", "8"))

# HELD_ONLY=1 binds the held cells alone and leaves every other cell to the
# placer. The relaxed netlist is placed so, from its own placement without
# the regions, to seed the real netlist with a placement around the boxes.
HELD_ONLY = os.environ.get("HELD_ONLY") == "1"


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


def stable(net):
    return "$nextpnr_" not in net


def signature(kind, connections, members):
    tokens = []
    for port, net in connections:
        if net is None:
            continue
        if stable(net):
            tokens.append((port, net))
        else:
            tokens.append((port, tuple(sorted(m for m in members.get(net, ()) if stable(m[0])))))
    return (kind, tuple(sorted(tokens)))


# ----------------------------------------------------------------------------
# Relaxed seats
# ----------------------------------------------------------------------------
relaxed = json.load(open(os.environ["SEED_PLACED"]))["modules"]["top"]
bit_net = {}
for net, entry in relaxed["netnames"].items():
    for bit in entry["bits"]:
        if isinstance(bit, int):
            bit_net.setdefault(bit, net)
relaxed_seat = {}
feed_bits = set()
for name, entry in relaxed["cells"].items():
    relaxed_seat[name] = entry["attributes"].get("NEXTPNR_BEL")
    if name.startswith("$nextpnr_"):
        for bits in entry["connections"].values():
            feed_bits.update(b for b in bits if isinstance(b, int))
relaxed_members = defaultdict(list)
for name, entry in relaxed["cells"].items():
    for port, bits in entry["connections"].items():
        for b in bits:
            if b in feed_bits:
                relaxed_members[bit_net[b]].append((name, port))
relaxed_cell_sig = {}
for name, entry in relaxed["cells"].items():
    if name.startswith("$nextpnr_"):
        connections = [(port, bit_net.get(bits[0]) if bits and isinstance(bits[0], int) else None)
                       for port, bits in entry["connections"].items()]
        members = {net: [m for m in relaxed_members[net] if m[0] != name] for _, net in connections if net}
        relaxed_cell_sig[name] = signature(entry["type"], connections, members)


# The two halves of a carry feed cell share a slice, so they are matched
# together by the name the packer gave the pair.
def feed_group(name):
    return "$" + name.split("$", 2)[1] if name.count("$") >= 2 else name


def group_signatures(cell_sig):
    groups = defaultdict(list)
    for name, sig in cell_sig.items():
        groups[feed_group(name)].append((name[len(feed_group(name)) + 1:], sig))
    return {group: tuple(sorted(parts)) for group, parts in groups.items()}


relaxed_feed = defaultdict(list)
for group, sig in group_signatures(relaxed_cell_sig).items():
    relaxed_feed[sig].append(group)

# boxes of the held cells
plan = json.load(open(os.environ.get("REGIONS_FILE", os.path.join(os.getcwd(), "constraints", "regions.json"))))
boxes = {}
for unit, entry in plan["units"].items():
    for k, box in enumerate(entry["boxes"]):
        boxes[f"{unit}.copy{k}"] = box
    boxes[f"{unit}.unit"] = entry["box"]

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

# feed cells of the real netlist matched to the relaxed ones
seat = {}
real_cell_sig = {}
for name, cell in cells.items():
    if not name.startswith("$nextpnr_"):
        seat[name] = relaxed_seat.get(name)
        continue
    connections = []
    members = {}
    for port, info in ports(cell):
        net = str(info.net.name) if info.net is not None else None
        connections.append((port, net))
        if net is not None and not stable(net):
            found = []
            if info.net.driver.cell is not None and str(info.net.driver.cell.name) != name:
                found.append((str(info.net.driver.cell.name), str(info.net.driver.port)))
            for user in info.net.users:
                if user.cell is not None and str(user.cell.name) != name:
                    found.append((str(user.cell.name), str(user.port)))
            members[net] = found
    real_cell_sig[name] = signature(str(cell.type), connections, members)
unmatched = []
for group, sig in group_signatures(real_cell_sig).items():
    candidates = relaxed_feed.get(sig)
    if not candidates:
        unmatched.append(group)
        continue
    match = candidates.pop()
    for name in real_cell_sig:
        if feed_group(name) == group:
            seat[name] = relaxed_seat[match + name[len(group):]]
assert not unmatched, f"legalise_regions: {len(unmatched)} feed cells without a relaxed match, first {unmatched[0]}"
missing = [name for name in cells if name not in prebound and seat.get(name) not in bel_names]
assert not missing, f"legalise_regions: no relaxed seat for {missing[0]}"


def tile_key(name):
    cell = cells[name]
    return (net_of(cell, "CLK"), net_of(cell, "LSR"), param(cell, "CLKMUX", "CLK"),
            param(cell, "LSRMUX", "LSR"), param(cell, "SRMODE", "LSR_OVER_CE"))


def slice_key(name):
    cell = cells[name]
    return (net_of(cell, "CE"), param(cell, "CEMUX", "CE"), param(cell, "GSR", "DISABLED"))


def region_of(name):
    if name is None or "REGION" not in cells[name].attrs:
        return None
    region = str(cells[name].attrs["REGION"])
    assert region in boxes, f"legalise_regions: {name} held in unknown region {region}"
    return region


def allowed(region, t):
    if region is None:
        return True
    x0, y0, x1, y1 = boxes[region]
    return x0 <= t[0] <= x1 and y0 <= t[1] <= y1


def driver_of(name, port):
    for pname, info in ports(cells[name]):
        if pname == port and info.net is not None and info.net.driver.cell is not None:
            return str(info.net.driver.cell.name)
    return None


# ----------------------------------------------------------------------------
# Pairs of the real netlist and the anchored slices
# ----------------------------------------------------------------------------
# A flip-flop on the DI input of a LUT or carry cell shares its LC.
paired = {}
for name, cell in cells.items():
    if str(cell.type) == "TRELLIS_FF" and name not in prebound:
        source = driver_of(name, "DI")
        if source is not None and str(cells[source].type) == "TRELLIS_COMB":
            paired.setdefault(source, name)


def anchored_cell(name):
    cell = cells[name]
    return str(cell.type) == "TRELLIS_RAMW" or \
        (str(cell.type) == "TRELLIS_COMB" and param(cell, "MODE", "LOGIC") != "LOGIC")


slices = defaultdict(dict)
other = []
for name, cell in cells.items():
    if name in prebound:
        continue
    x, y, rest = split_site(seat[name])
    if rest.startswith("SLICE") and anchored_cell(name):
        slices[(x, y, rest[5])][rest[7:]] = name
    elif not rest.startswith("SLICE"):
        other.append((name, seat[name]))
for key, content in slices.items():
    for lc in (0, 1):
        comb = content.get(f"K{lc}")
        if comb is not None and comb in paired:
            content[f"FF{lc}"] = paired[comb]
anchored_names = set(name for content in slices.values() for name in content.values())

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
# nets, RAM cells by their tile.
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


carry_slice = {}
for key, content in slices.items():
    for bel, name in content.items():
        cell = cells[name]
        if str(cell.type) == "TRELLIS_COMB" and param(cell, "MODE", "LOGIC") == "CCU2":
            for port in ("FCI", "FCO"):
                net = net_of(cell, port)
                if net is not None:
                    if net in carry_slice:
                        union(key, carry_slice[net])
                    carry_slice[net] = key
        elif str(cell.type) != "TRELLIS_FF":
            union(key, ("ram", key[0], key[1]))
clusters = defaultdict(list)
for key in slices:
    clusters[find(key)].append(key)
# A cluster with cells of several boxes, which only a RAM tile can form, is
# left to the placer.
cluster_region = {}
split_clusters = set()
for root, members in clusters.items():
    found = Counter(region_of(name) for key in members for name in slices[key].values())
    found.pop(None, None)
    if len(found) > 1:
        split_clusters.add(root)
    cluster_region[root] = found.most_common(1)[0][0] if found else None


def slice_sets(key):
    found = Counter()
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
        tile_sets[key[:2]].update(slice_sets(key))
to_move = set(root for root, members in clusters.items()
              if root in split_clusters or not all(allowed(cluster_region[root], key[:2]) for key in members))
for t, counts in tile_sets.items():
    if not counts:
        continue
    keep = tile_fixed.get(t) or counts.most_common(1)[0][0]
    for root in tile_clusters[t]:
        for key in clusters[root]:
            if key[:2] == t and any(k != keep for k in slice_sets(key)):
                to_move.add(root)

for root, members in clusters.items():
    if root in to_move:
        continue
    for key in members:
        tile_used[key[:2]].add(key[2])
        for k in slice_sets(key):
            tile_fixed.setdefault(key[:2], k)

relocated, stuck = 0, []
shift = {}
for root in sorted(to_move, key=lambda r: -len(clusters[r])):
    members = clusters[root]
    sets_of = {key: slice_sets(key) for key in members}
    if any(len(c) > 1 for c in sets_of.values()) or root in split_clusters:
        stuck.append(root)
        continue
    x0, y0 = members[0][:2]
    done = False
    for radius in range(0, 100):
        ring = [(dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                if max(abs(dx), abs(dy)) == radius]
        for dx, dy in ring:
            fits = True
            for key in members:
                t = (key[0] + dx, key[1] + dy)
                if not allowed(cluster_region[root], t):
                    fits = False
                    break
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
    if root in stuck:
        continue
    dx, dy = shift.get(root, (0, 0))
    for x, y, letter in members:
        for bel, name in slices[(x, y, letter)].items():
            placement[name] = f"X{x + dx}/Y{y + dy}/SLICE{letter}.{bel}"
stuck_cells = sum(len(slices[key]) for root in stuck for key in clusters[root])

# Every other LUT forms an LC with the flip-flop on its DI input, if any,
# and every other flip-flop an LC of its own.
lcs = []
for name, cell in cells.items():
    if name in prebound or name in anchored_names or not seat[name].split("/")[2].startswith("SLICE"):
        continue
    home = split_site(seat[name])[:2]
    if str(cell.type) == "TRELLIS_COMB":
        ff = paired.get(name)
        lcs.append({"comb": name, "ff": ff, "home": home, "region": region_of(ff) or region_of(name),
                    "tkey": tile_key(ff) if ff else None, "skey": slice_key(ff) if ff else None})
    elif str(cell.type) == "TRELLIS_FF" and paired.get(driver_of(name, "DI")) != name:
        lcs.append({"comb": None, "ff": name, "home": home, "region": region_of(name),
                    "tkey": tile_key(name), "skey": slice_key(name)})
    elif str(cell.type) != "TRELLIS_FF":
        other.append((name, seat[name]))

# A LUT held with a copy follows the copy's box, and a seat outside the box
# moves to the nearest logic tile inside it.
conflicts = 0
drawn = 0
box_tiles = {}
for lc in lcs:
    if lc["comb"] and lc["ff"] and region_of(lc["comb"]) not in (None, lc["region"]):
        conflicts += 1
    if lc["region"] is not None and not allowed(lc["region"], lc["home"]):
        if lc["region"] not in box_tiles:
            box_tiles[lc["region"]] = [t for t in logic_tiles if allowed(lc["region"], t)]
        home = lc["home"]
        lc["home"] = min(box_tiles[lc["region"]], key=lambda t: abs(t[0] - home[0]) + abs(t[1] - home[1]))
        drawn += 1
assert not conflicts, f"legalise_regions: {conflicts} LUTs held in another box than the flip-flop on their DI"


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
            groups[(lc["tkey"], lc["skey"], lc["region"])].append(lc)
    slice_groups = defaultdict(list)
    for (tkey, skey, region), members in groups.items():
        members.sort(key=lambda lc: lc["home"])
        for i in range(0, len(members), 2):
            slice_groups[(tkey, region)].append(members[i:i + 2])

    capacity = {t: free_slices(t) for t in tiles}
    owner = {t: tile_fixed[t] for t in tiles if t in tile_fixed}
    need = {k: len(v) for k, v in slice_groups.items()}
    for t, tkey in owner.items():
        for k in need:
            if k[0] == tkey and allowed(k[1], t):
                need[k] -= len(capacity[t])
                break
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
                if not allowed(k[1], t):
                    continue
                score = homes[k][t]
                if best is None or score > best[0]:
                    best = (score, t, k)
        if best is None:
            break
        _, t, k = best
        owner[t] = k[0]
        open_tiles.remove(t)
        need[k] -= len(capacity[t])

    spill = []
    result = []
    slots = {t: list(capacity[t]) for t in tiles}
    for k, sgs in slice_groups.items():
        mine = [t for t in tiles if owner.get(t) == k[0] and allowed(k[1], t)]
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
            if not allowed(lc["region"], t):
                continue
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


# Windows of WINDOW x WINDOW tiles. Held LCs are dealt first, each box's
# share of a window on its own, so that the free LCs of other sets do not
# take the tiles of a copy box before its copies. What does not fit its
# window is placed afterwards on the nearest free sites that its sets and
# its box allow.
windows = defaultdict(list)
for t in logic_tiles:
    windows[(t[0] // WINDOW, t[1] // WINDOW)].append(t)


def place_spilled(spilled):
    """Places each LC that did not fit its window on the nearest free sites
    that its sets and its box allow, and returns those left over."""
    # sites taken so far, and the set of every tile and clock enable of
    # every slice
    taken_sites = set(bound) | set(placement.values())
    owner_of = dict(tile_fixed)
    enable_of = {}
    for name, site in placement.items():
        if str(cells[name].type) == "TRELLIS_FF":
            x, y, rest = split_site(site)
            owner_of[(x, y)] = tile_key(name)
            enable_of[(x, y, rest[5])] = slice_key(name)
    for site, name in bound.items():
        if "/SLICE" in site and str(cells[name].type) == "TRELLIS_FF":
            x, y, rest = split_site(site)
            enable_of[(x, y, rest[5])] = slice_key(name)
    anchor_slices = set()
    for name, site in placement.items():
        if name in anchored_names:
            x, y, rest = split_site(site)
            anchor_slices.add((x, y, rest[5]))

    def fits(lc, t):
        if not allowed(lc["region"], t):
            return None
        if lc["ff"] is not None and owner_of.get(t, lc["tkey"]) != lc["tkey"]:
            return None
        for letter in sorted(logic_tiles[t]):
            if (t[0], t[1], letter) in anchor_slices:
                continue
            if lc["ff"] is not None and enable_of.get((t[0], t[1], letter), lc["skey"]) != lc["skey"]:
                continue
            for i in (0, 1):
                comb_site = f"X{t[0]}/Y{t[1]}/SLICE{letter}.K{i}"
                ff_site = f"X{t[0]}/Y{t[1]}/SLICE{letter}.FF{i}"
                if lc["comb"] is not None and comb_site in taken_sites:
                    continue
                if lc["ff"] is not None and ff_site in taken_sites:
                    continue
                return letter, i
        return None

    late = 0
    left_over = []
    for lc in sorted(spilled, key=lambda lc: lc["ff"] is None):
        x0, y0 = lc["home"]
        spot = None
        for radius in range(0, 100):
            for dx in range(-radius, radius + 1):
                for dy in (-(radius - abs(dx)), radius - abs(dx)):
                    t = (x0 + dx, y0 + dy)
                    if t in logic_tiles:
                        found = fits(lc, t)
                        if found:
                            spot = (t, found)
                            break
                if spot:
                    break
            if spot:
                break
        if spot is None:
            left_over.append(lc)
            continue
        t, (letter, i) = spot
        commit([(lc, t, letter, i)])
        if lc["comb"] is not None:
            taken_sites.add(f"X{t[0]}/Y{t[1]}/SLICE{letter}.K{i}")
        if lc["ff"] is not None:
            taken_sites.add(f"X{t[0]}/Y{t[1]}/SLICE{letter}.FF{i}")
            owner_of[t] = lc["tkey"]
            enable_of[(t[0], t[1], letter)] = lc["skey"]
        late += 1
    return late, left_over


def mark_used():
    for name, site in placement.items():
        if "/SLICE" in site:
            x, y, rest = split_site(site)
            tile_used[(x, y)].add(rest[5])
            if str(cells[name].type) == "TRELLIS_FF":
                tile_fixed.setdefault((x, y), tile_key(name))


held_windows = defaultdict(list)
for lc in lcs:
    if lc["region"] is not None:
        held_windows[(lc["region"], lc["home"][0] // WINDOW, lc["home"][1] // WINDOW)].append(lc)
spilled = []
for (region, wx, wy), members in sorted(held_windows.items()):
    result, rest = deal([t for t in windows[(wx, wy)] if allowed(region, t)], members)
    spilled.extend(rest)
    commit(result)
held_spilled = len(spilled)
late, left_over = place_spilled(spilled)
mark_used()

by_window = defaultdict(list)
for lc in lcs:
    if lc["region"] is None and not HELD_ONLY:
        by_window[(lc["home"][0] // WINDOW, lc["home"][1] // WINDOW)].append(lc)
spilled = []
for w in sorted(windows):
    result, rest = deal(windows[w], by_window.pop(w, []))
    spilled.extend(rest)
    commit(result)
spilled.extend(lc for rest in by_window.values() for lc in rest)
more, rest = place_spilled(spilled)
late += more
left_over += rest
spilled_total = held_spilled + len(spilled)

# ----------------------------------------------------------------------------
# Bind
# ----------------------------------------------------------------------------
if HELD_ONLY:
    placement = {name: site for name, site in placement.items() if region_of(name) is not None}
else:
    for name, site in other:
        placement[name] = site
count = 0
for name, site in placement.items():
    if site in bound:
        continue
    ctx.bindBel(site, cells[name], STRENGTH_FIXED if region_of(name) else STRENGTH_WEAK)
    bound[site] = name
    count += 1

escaped = [name for name, site in placement.items()
           if "/SLICE" in site and not allowed(region_of(name), split_site(site)[:2])]
tiles_checked = {split_site(site)[:2] for site in placement.values() if "/SLICE" in site}
invalid = [t for t in tiles_checked
           if not ctx.isBelLocationValid(f"X{t[0]}/Y{t[1]}/SLICEA.K0", False)]
steps = Counter()
for name, site in placement.items():
    if "/SLICE" in site:
        a, b = split_site(site)[:2], split_site(seat[name])[:2]
        steps[min(abs(a[0] - b[0]) + abs(a[1] - b[1]), 9)] += 1
print(f"legalise_regions: {count} cells bound, tile distance from the relaxed seat "
      f"{dict(sorted(steps.items()))} (9 = 9 or more)")
print(f"legalise_regions: {len(split_clusters)} carry or RAM clusters with cells of several boxes")
print(f"legalise_regions: {len(to_move)} carry or RAM clusters off a tile of another set or off their box, "
      f"{relocated} moved, {len(stuck)} left to the placer ({stuck_cells} cells)")
print(f"legalise_regions: {spilled_total} LCs did not fit their window ({held_spilled} of them held in a box),"
      f" {late} of them placed nearby, {len(left_over)} left to the placer"
      f" ({sum(1 for lc in left_over if lc['region'] is not None)} held), "
      f"{len(invalid)} invalid tiles")
# every carry input driven from the LC before it
order = "ABCD"
broken = []
for name, cell in cells.items():
    if str(cell.type) != "TRELLIS_COMB" or param(cell, "MODE", "LOGIC") != "CCU2" or name not in placement:
        continue
    source = driver_of(name, "FCI")
    if source is None or source not in placement or str(cells[source].type) != "TRELLIS_COMB":
        continue
    x, y, rest = split_site(placement[name])
    sx, sy, srest = split_site(placement[source])
    letter, lc = rest[5], int(rest[-1])
    if lc == 1:
        expected = (x, y, letter, 0)
    elif letter != "A":
        expected = (x, y, order[order.index(letter) - 1], 1)
    else:
        expected = (x - 1, y, "D", 1)
    if (sx, sy, srest[5], int(srest[-1])) != expected:
        broken.append(name)
print(f"legalise_regions: {len(broken)} carry inputs not fed from the LC before them")
held_lcs = sum(1 for lc in lcs if lc["region"] is not None)
print(f"legalise_regions: {held_lcs} LCs held in a box, {drawn} of them seated outside it in the relaxed placement,"
      f" {len(escaped)} cells bound outside their box")
for t in invalid[:4]:
    for letter in "ABCD":
        for bel in ("K0", "K1", "FF0", "FF1", "RAMW"):
            name = bound.get(f"X{t[0]}/Y{t[1]}/SLICE{letter}.{bel}")
            if name is None:
                continue
            cell = cells[name]
            detail = (tile_key(name), slice_key(name)) if str(cell.type) == "TRELLIS_FF" else param(cell, "MODE", "LOGIC")
            print(f"legalise_regions: X{t[0]}/Y{t[1]} {letter}.{bel} {str(cell.type)} {detail}")
assert not broken, f"legalise_regions: carry input of {broken[0]} not fed from the LC before it"
assert not invalid, f"legalise_regions: invalid tile X{invalid[0][0]}/Y{invalid[0][1]}"
assert not escaped, f"legalise_regions: {escaped[0]} bound outside its box {region_of(escaped[0])}"
