# Run as: openroad -python -no_init -exit flow/chain_table.py DATABASE TABLE
# The scan chain table of a database, traced from each scan_in port along the SI pins. Scan flops that no chain
# reaches (spares) are listed without a chain, clock or position.
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "floorplan"))
from check_floorplan import clock_port, shift_loads  # noqa: E402

CHAINS = 9


def main():
    if len(sys.argv) != 3 or not os.path.isfile(sys.argv[1]):
        print(f"CHAIN TABLE FAIL: no database given or found ({' '.join(sys.argv[1:])})")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()

    rows = []
    on_chain = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            print(f"CHAIN TABLE FAIL: no scan_in[{chain}]")
            return 1
        loads = shift_loads(bterm.getNet())
        members = []
        while len(loads) == 1 and not isinstance(loads[0], str):
            flop = loads[0]
            if flop.getName() in on_chain:
                print(f"CHAIN TABLE FAIL: chain {chain} meets {flop.getName()} a second time")
                return 1
            members.append(flop)
            on_chain.add(flop.getName())
            loads = shift_loads(flop.findITerm("QN").getNet())
        if loads != [f"scan_out[{chain}]"]:
            print(f"CHAIN TABLE FAIL: chain {chain} ends after {len(members)} flops at {loads[:3]}")
            return 1
        clock = clock_port(members[0].findITerm("CLK").getNet())
        for position, flop in enumerate(members):
            if clock_port(flop.findITerm("CLK").getNet()) != clock:
                print(f"CHAIN TABLE FAIL: {flop.getName()} on chain {chain} is not clocked by {clock}")
                return 1
            rows.append(f"{chain}\t{clock}\t{position}\t{flop.getName()}")
        print(f"chain {chain}: {clock}, {len(members)} flops")

    spares = sorted(inst.getName() for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in on_chain)
    rows.extend(f"\t\t\t{name}" for name in spares)
    print(f"{len(on_chain)} flops on chains, {len(spares)} scan flops on no chain")
    with open(sys.argv[2], "w") as table:
        table.write("chain\tclock\tposition\tflop\n")
        table.write("".join(row + "\n" for row in rows))
    return 0


sys.exit(main())
