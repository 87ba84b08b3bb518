"""Path classes of the grade's tile and top."""

import re

TILE_COPY = re.compile(r"^(g_tile\[\d\]\.u_tile)/(.*)$")
RESET_PORTS = {"core_rst_n", "fab_rst_n"}

TILE_RULES = [
    (r"^u_drain\.read_", "drain read, sum select"),
    (r"^u_drain\.s1_", "drain s1, magnitude and leading zeros"),
    (r"^u_drain\.s2_", "drain s2, normalize and scale select"),
    (r"^u_drain\.s3_", "drain s3, FP32 scale multiply"),
    (r"^u_drain\.s4_", "drain s4, product sum and FP32 round"),
    (r"^u_drain\.(result|overflow_seen)", "drain out, E4M3 round and pack"),
    (r"^u_drain\.", "drain sequencer"),
    (r"^g_pe\[\d+\]\.u_pe\.(u_w_head|u_a_head|finished|step|match|w_removed)", "PE compare and advance"),
    (r"^g_pe\[\d+\]\.u_pe\.u_clkgate", "PE clock enable"),
    (r"^g_pe\[\d+\]\.u_pe\.(u_product|sum|clear_sum|nan_flag|overflow_flag)", "PE product and accumulator"),
    (r"^u_abuf\.", "activation buffer"),
    (r"^g_pe\[\d+\]\.u_pe\.w_", "other, PE weight buffer"),
]

TOP_RULES = [
    (r"_sram\b|u_(weight|activation)_sram", "SRAM macro"),
    (r"u_(weight|activation)_port", "SRAM port"),
    (r"u_slice|u_activation_slice|u_activation_credit_slice", "spine slice"),
    (r"g_feeder\[\d\]\.(g_weight\.u_weight|u_activation)\.", "feeder"),
    (r"^u_loader\.", "loader"),
    (r"^u_collector\.", "collector"),
    (r"^u_ctrl\.", "control"),
    (r"^u_regs\.", "registers"),
    (r"^level_|^g_level\[\d\]\.(step_total|match_total)", "level settings"),
    (r"^u_\w+_rst_\w+\.", "reset synchronizer"),
    (r"^clockgate", "clock gate"),
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def first_match(rules, name, default):
    for pattern, label in rules:
        if re.search(pattern, name):
            return label
    return default


def tile_class(start, end):
    """Class of a path inside the tile, by its capture register, as the tile study names them."""
    if "/" not in start:
        return "ports, input to register"
    if "/" not in end:
        return "ports, register to output"
    if end.endswith("/SI"):
        return "scan chain link"
    return first_match(TILE_RULES, instance(end), "other, tile registers")


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith(("s_axis", "m_axis")):
        return "AXI stream"
    if base.startswith("ahb_") or base == "irq":
        return "AHB"
    if base.startswith("scan_"):
        return "scan"
    return "other"


def side(pin, level):
    """Where a start or end lies: port, tile pin, tile register, SRAM or top register."""
    owner = instance(pin)
    if owner is None:
        return "port", port_group(pin), pin
    found = TILE_COPY.match(pin)
    if found:
        inner = found.group(2)
        if "/" not in inner or level == "top":
            return "tile pin", inner, found.group(1)
        return "tile", inner, found.group(1)
    unit = first_match(TOP_RULES, owner, "other")
    return ("sram" if unit == "SRAM macro" else "top"), unit, owner


def top_class(row, level):
    """Class of a top or flat path, as the top study names them, with the tile's own classes inside a tile."""
    start_kind, start_unit, start_owner = side(row["start"], level)
    end_kind, end_unit, end_owner = side(row["end"], level)
    if start_kind == "port" and row["start"] in RESET_PORTS:
        return "reset ports (max_delay)"
    clocks = (row["launch_clock"], row["capture_clock"])
    if clocks[0] != clocks[1] and "-" not in clocks:
        return f"{clocks[0]} to {clocks[1]} (max_delay)"
    if start_kind == "port" or end_kind == "port":
        return f"ports, {start_unit if start_kind == 'port' else end_unit}"
    if end_kind == "tile pin":
        return "into tile pins"
    if start_kind == "tile pin":
        return "out of tile pins"
    if start_kind in ("top", "sram") and end_kind == "tile":
        return "crossing, top to tile"
    if start_kind == "tile" and end_kind in ("top", "sram"):
        return "crossing, tile to top"
    if start_kind == "tile" and end_kind == "tile":
        if start_owner != end_owner:
            return "tile to another tile"
        return "tile, " + tile_class(TILE_COPY.match(row["start"]).group(2), TILE_COPY.match(row["end"]).group(2))
    if start_kind == "sram":
        return "SRAM, out of the macro"
    if end_kind == "sram":
        return "SRAM, into the macro"
    return end_unit


def path_class(row, level):
    if level == "tile":
        return tile_class(row["start"], row["end"])
    return top_class(row, level)
