# Unused spare counts

KINDS = [("flops", "flops"), ("delay_cells", "delay cells"), ("buffers", "buffers"), ("logic_cells", "logic cells"),
         ("diodes", "antenna diodes")]
FIELDS = ["unused"] + [key for key, _ in KINDS]


def spare_text(counts):
    """Sentence counting the unused spares that a check set aside"""
    if counts is None:
        return "unused spares not counted"
    parts = ", ".join(f"{counts[key]:.0f} {name}" for key, name in KINDS)
    return f"{counts['unused']:.0f} unused spares set aside: {parts}"
