# ============================================================================
# floorplan.py
# Block RAM floorplan, run by nextpnr before placement
# ============================================================================
# Each of the four RAM rows (Y 22, 46, 70 and 82) holds 52 DP16KD, four to
# a tile group
COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42,
           44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84,
           87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)


def site(row, index):
    return f"X{COLUMNS[index]}/Y{row}/EBR{index % 4}"


placement = {}

# ----------------------------------------------------------------------------
# Ladder engines
# ----------------------------------------------------------------------------

# Groups 0 to 2 lie along one row and group 3 starts the next, each with its
# eight RAM pairs in order and its generation RAM in the middle, so a group's
# slot cells and gather stay within about 40 columns.
ENGINE_ROWS = {0: (82, 70, 1), 1: (22, 46, 2)}

for engine, (main_row, second_row, second_base) in ENGINE_ROWS.items():
    for group in range(4):
        row, base = (main_row, 17 * group) if group < 3 else (second_row, second_base)
        prefix = f"engine[{engine}].ladder.bank[{group}].slot_group."
        placement[prefix + "generation_ram.inferred.memory.0.0"] = site(row, base + 8)
        for slot in range(8):
            index = base + 2 * slot + (1 if slot >= 4 else 0)
            cell = prefix + f"slot_cells[{slot}].slot_cell.ladder_ram.blocks.ram"
            placement[cell + "[0].memory"] = site(row, index)
            placement[cell + "[1].memory"] = site(row, index + 1)

# ----------------------------------------------------------------------------
# Port FIFOs beside their pins
# ----------------------------------------------------------------------------

placement["publish[0].port.core.fifo.memory.0.0"] = site(70, 0)
placement["publish[1].port.core.fifo.memory.0.0"] = site(70, 51)

for port, index in enumerate((0, 1, 48, 49, 50, 51)):
    placement[f"feed[{port}].port.fifo.memory.0.0"] = site(46, index)

# ----------------------------------------------------------------------------
# Merge cost RAMs and bridge buffer
# ----------------------------------------------------------------------------

for venue in range(6):
    placement[f"merge.table_ram[{venue}].ram.memory.0.0"] = site(46, 19 + venue)

placement["bridge.read_buffer.0.0"] = site(46, 25)

# ----------------------------------------------------------------------------
# Delta unit
# ----------------------------------------------------------------------------

# The queues' RAMs in name order, so each queue's three RAMs are neighbours
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

delta = sorted(name for name, cell in cells.items()
               if name.startswith("deltas.") and cell.type == "DP16KD")
delta_sites = [site(70, index) for index in range(18, 51)]
if len(delta) > len(delta_sites):
    raise RuntimeError(f"floorplan: {len(delta)} delta RAMs for {len(delta_sites)} sites")
for name, bel in zip(delta, delta_sites):
    placement[name] = bel

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------

if len(set(placement.values())) != len(placement):
    raise RuntimeError("floorplan: two RAMs on one site")

for name, bel in placement.items():
    if name not in cells:
        raise RuntimeError(f"floorplan: no cell {name}")
    cells[name].setAttr("BEL", bel)

unplaced = sorted(name for name, cell in cells.items() if cell.type == "DP16KD" and name not in placement)
print(f"floorplan: {len(placement)} block RAMs placed, free: {' '.join(unplaced)}")
