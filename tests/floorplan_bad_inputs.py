# ============================================================================
# floorplan_bad_inputs.py: damaged copies of a good top database
# ============================================================================

import argparse
import sys

import odb


def micron(block, value):
    return round(value * block.getDbUnitsPerMicron())


# Fixed instances refuse to move, so each is released for the change.
def place(inst, x, y, orient=None):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    if orient:
        inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)


def rotate_slice(block):
    inst = block.findInst("u_slice3")
    place(inst, *inst.getLocation(), orient="MY")


def widen_channel(block):
    inst = block.findInst("u_slice7")
    x, y = inst.getLocation()
    place(inst, x + micron(block, 3.0), y)


def move_trace_buffer(block):
    buffer = block.findBTerm("trace3_valid").getNet().getITerms()[0].getInst()
    # Stream 3's inputs reach their port buffer through a repeater.
    if buffer.getName().endswith("_repeater"):
        output = [iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()][0]
        buffer = [iterm for iterm in output.getNet().getITerms() if iterm.isInputSignal()][0].getInst()
    x, y = buffer.getLocation()
    place(buffer, x - micron(block, 100.0), y)


def cell_in_keepout(block):
    left = block.findInst("u_slice2").getBBox()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("BUF") and not inst.isFixed():
            place(inst, left.xMax() + micron(block, 2.0), left.yMin() + micron(block, 20.0))
            return
    sys.exit("no movable buffer found")


def move_pin(block, name, edge_x, edge_y):
    bterm = block.findBTerm(name)
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    x = edge_x - width // 2
    y = edge_y
    odb.dbBox.create(bpin, layer, x, y, x + width, y + height)
    bpin.setPlacementStatus("FIRM")


def request_pin_south(block):
    move_pin(block, "req0_valid", micron(block, 49.0), 0)


def trace_pin_east_end(block):
    die = block.getDieArea()
    move_pin(block, "trace2_ready", die.xMax() - micron(block, 10.0), 0)


# A register at stream 3's ready gate goes 5 um west of the die centre,
# which the centre line's 25 um tolerance still allows.
def stream3_west_register(block):
    buffer = block.findBTerm("trace3_ready").getNet().getITerms()[0].getInst()
    gate_input = [iterm for iterm in buffer.getITerms() if iterm.isInputSignal()][0].getNet()
    gate = [iterm for iterm in gate_input.getITerms() if iterm.isOutputSignal()][0].getInst()
    for iterm in gate.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        for source in iterm.getNet().getITerms():
            inst = source.getInst()
            if source.isOutputSignal() and inst.findITerm("CLK") is not None:
                die = block.getDieArea()
                x = (die.xMin() + die.xMax()) // 2 - micron(block, 5.0)
                place(inst, x, inst.getLocation()[1])
                print(f"moved {inst.getName()}")
                return
    sys.exit("no register drives the trace3_ready gate")


def agent_off_stop(block):
    moved = 0
    for inst in block.getInsts():
        if inst.getName().startswith("u_agent0.") and inst.findITerm("CLK") is not None \
                and not inst.getMaster().getName().startswith("ICG"):
            place(inst, micron(block, 250.0), inst.getLocation()[1])
            moved += 1
    if not moved:
        sys.exit("no register of u_agent0 found")


def configuration_off_stop(block):
    moved = 0
    for inst in block.getInsts():
        if inst.getName().startswith("u_registers.g_agent\\[0\\].") and inst.findITerm("CLK") is not None:
            place(inst, micron(block, 250.0), inst.getLocation()[1])
            moved += 1
    if not moved:
        sys.exit("no configuration register of agent 0 found")


def open_scan_input(block):
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDF"):
            inst.findITerm("SI").disconnect()
            return
    sys.exit("no scan flop found")


CASES = {
    "rotate_slice": rotate_slice,
    "widen_channel": widen_channel,
    "move_trace_buffer": move_trace_buffer,
    "cell_in_keepout": cell_in_keepout,
    "request_pin_south": request_pin_south,
    "trace_pin_east_end": trace_pin_east_end,
    "open_scan_input": open_scan_input,
    "stream3_west_register": stream3_west_register,
    "agent_off_stop": agent_off_stop,
    "configuration_off_stop": configuration_off_stop,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.source)
    CASES[args.case](db.getChip().getBlock())
    odb.write_db(db, args.out)


main()
