# TAP RECEIVE FIFOS, rx_clk side at the left pins (rows 35 to 53)
# Left to the placer, a port FIFO can land mid-die and stretch its rx_clk or tx_clk side
# across it, so each one is put at the end of the block RAM row nearest its pins.
sites = {
    "slices[0].tap.fifo.": ["X4/Y46/EBR0", "X6/Y46/EBR1"],
    "slices[1].tap.fifo.": ["X8/Y46/EBR2", "X10/Y46/EBR3"],
    "slices[2].tap.fifo.": ["X13/Y46/EBR0", "X15/Y46/EBR1"],
    "slices[3].tap.fifo.": ["X17/Y46/EBR2", "X19/Y46/EBR3"],
}

# TOOL TRANSMIT FIFOS, tx_clk side at the right pins
sites.update({
    "slices[0].tool.fifo.": ["X118/Y22/EBR2", "X120/Y22/EBR3"],   # pins in rows 14 to 17
    "slices[1].tool.fifo.": ["X118/Y46/EBR2", "X120/Y46/EBR3"],   # rows 35 to 38
    "slices[2].tool.fifo.": ["X114/Y46/EBR0", "X116/Y46/EBR1"],   # rows 50 to 53
    "slices[3].tool.fifo.": ["X118/Y82/EBR2", "X120/Y82/EBR3"],   # rows 86 to 89
})

placed = {prefix: 0 for prefix in sites}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    for prefix, bels in sites.items():
        if name.startswith(prefix):
            if placed[prefix] >= len(bels):
                raise RuntimeError("floorplan: more block RAMs than sites under " + prefix)
            cell.setAttr("BEL", bels[placed[prefix]])
            placed[prefix] += 1

# A renamed FIFO would silently lose its site, so every site must be taken.
for prefix, bels in sites.items():
    if placed[prefix] != len(bels):
        raise RuntimeError("floorplan: %d block RAMs under %s, %d sites" % (placed[prefix], prefix, len(bels)))
    print("floorplan: %s at %s" % (prefix, ", ".join(bels)))
