#!/usr/bin/env python3
import argparse
import json
import math
import os
import struct
import sys
import zlib

import numpy as np

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
SUPPLY_V = 0.63


class VoltageFileError(Exception):
    pass


# VOLTAGE FILE
# analyze_power_grid writes one line for each instance supply terminal on the rail, with the
# location of the terminal's grid node and its voltage.
def read_rail(path, net, supply_v=SUPPLY_V):
    if not os.path.isfile(path):
        raise VoltageFileError(f"{path}: no voltage file for {net}")
    names = []
    terminals = []
    rows = []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != HEADER:
            raise VoltageFileError(f"{path}: first line is {header!r}, not the header of a voltage file")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append([float(field) for field in fields[3:]])
            except ValueError:
                raise VoltageFileError(f"{path}, line {number}: cannot read {line.strip()!r}") from None
            names.append(fields[0])
            terminals.append(fields[1])
    if not rows:
        raise VoltageFileError(f"{path}: no instance terminals")
    table = np.array(rows)
    if not np.isfinite(table).all():
        raise VoltageFileError(f"{path}: locations or voltages that are not numbers")
    volts = table[:, 2]
    drop = supply_v - volts if net == "VDD" else volts
    if drop.min() < -1e-6:
        raise VoltageFileError(f"{path}: voltage {volts[drop.argmin()]:.6f} V beyond the {net} rail")
    return {"net": net, "path": path, "names": names, "terminals": terminals,
            "x": table[:, 0], "y": table[:, 1], "drop": drop}


def worst(rail, supply_v=SUPPLY_V):
    i = int(rail["drop"].argmax())
    return {"instance": rail["names"][i], "terminal": rail["terminals"][i],
            "x_um": float(rail["x"][i]), "y_um": float(rail["y"][i]),
            "drop_mv": round(float(rail["drop"][i] * 1e3), 4),
            "drop_pct": round(float(100.0 * rail["drop"][i] / supply_v), 5),
            "terminals": len(rail["names"])}


# The rail's worst node is at an instance terminal or on the grid between them, so the worst
# instance can only be lower. A higher one means that the file belongs to another run or rail.
def read_result(result, supply_v=SUPPLY_V):
    rails = {}
    for net, figures in result["rails"].items():
        rail = read_rail(figures["voltage_file"], net, supply_v)
        rail["worst"] = worst(rail, supply_v)
        if rail["worst"]["drop_mv"] > figures["drop_v"] * 1e3 * 1.005 + 2e-3:
            raise VoltageFileError(f"{figures['voltage_file']}: worst instance drop {rail['worst']['drop_mv']:.3f} mV "
                                   f"is above the {figures['drop_v'] * 1e3:.3f} mV that the analysis reported")
        rails[net] = rail
    return rails


# TEXT
# A 5x7 font in an 8-row cell, one byte a row, bit 4 at the left.
GLYPHS = {'0': "0e11131519110e00", '1': "040c040404040e00", '2': "0e11010204081f00",
          '3': "1f02040201110e00", '4': "02060a121f020200", '5': "1f101e0101110e00",
          '6': "0608101e11110e00", '7': "1f01020408080800", '8': "0e11110e11110e00",
          '9': "0e11110f01020c00", 'A': "0e1111111f111100", 'B': "1e11111e11111e00",
          'C': "0e11101010110e00", 'D': "1c12111111121c00", 'E': "1f10101e10101f00",
          'F': "1f10101e10101000", 'G': "0e11101711110f00", 'H': "1111111f11111100",
          'I': "0e04040404040e00", 'J': "0702020202120c00", 'K': "1112141814121100",
          'L': "1010101010101f00", 'M': "111b151511111100", 'N': "1111191513111100",
          'O': "0e11111111110e00", 'P': "1e11111e10101000", 'Q': "0e11111115120d00",
          'R': "1e11111e14121100", 'S': "0f10100e01011e00", 'T': "1f04040404040400",
          'U': "1111111111110e00", 'V': "11111111110a0400", 'W': "1111111515150a00",
          'X': "11110a040a111100", 'Y': "1111110a04040400", 'Z': "1f01020408101f00",
          'a': "00000e010f110f00", 'b': "1010161911111e00", 'c': "00000e1010110e00",
          'd': "01010d1311110f00", 'e': "00000e111f100e00", 'f': "0609081c08080800",
          'g': "00000f11110f010e", 'h': "1010161911111100", 'i': "04000c0404040e00",
          'j': "020006020202120c", 'k': "1010121418141200", 'l': "0c04040404040e00",
          'm': "00001a1515111100", 'n': "0000161911111100", 'o': "00000e1111110e00",
          'p': "00001e11111e1010", 'q': "00000f11110f0101", 'r': "0000161910101000",
          's': "00000e100e011e00", 't': "08081c0808090600", 'u': "0000111111130d00",
          'v': "00001111110a0400", 'w': "0000111115150a00", 'x': "0000110a040a1100",
          'y': "00001111110f010e", 'z': "00001f0204081f00", ' ': "0000000000000000",
          '.': "00000000000c0c00", ',': "000000000c040800", ':': "000c0c000c0c0000",
          '-': "0000001f00000000", '_': "0000000000001f00", '/': "0001020408100000",
          '\\': "0010080402010000", '(': "0204080808040200", ')': "0804020202040800",
          '[': "0e08080808080e00", ']': "0e02020202020e00", '%': "1819020408130300",
          '=': "00001f001f000000", '+': "0004041f04040000", '!': "0404040400000400",
          '?': "0e11010204000400", '*': "0004150e15040000", '$': "040f140e051e0400",
          '#': "0a0a1f0a1f0a0a00", "'": "0c04080000000000", '<': "0204081008040200",
          '>': "0804020102040800"}


CHAR_W = 6
CHAR_H = 10


def glyph(char):
    rows = bytes.fromhex(GLYPHS.get(char, GLYPHS["?"]))
    return np.array([[(row >> (4 - bit)) & 1 for bit in range(5)] for row in rows], dtype=bool)


def draw_text(image, text, x, y, scale=2, colour=(0, 0, 0)):
    for char in text:
        cell = np.kron(glyph(char), np.ones((scale, scale), dtype=bool))
        height, width = cell.shape
        region = image[y:y + height, x:x + width]
        region[cell[:region.shape[0], :region.shape[1]]] = colour
        x += CHAR_W * scale


def wrap(text, width, scale=2):
    room = max(1, width // (CHAR_W * scale))
    lines = []
    while len(text) > room:
        cut = max(text.rfind(" ", 0, room + 1), text.rfind("/", 0, room) + 1)
        cut = cut if cut > room // 2 else room
        lines.append(text[:cut].rstrip())
        text = text[cut:].lstrip()
    return lines + [text]


# PNG
def write_png(path, image):
    height, width, _ = image.shape
    raw = np.zeros((height, 1 + 3 * width), dtype=np.uint8)
    raw[:, 1:] = image.reshape(height, -1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)) + chunk(b"IEND", b""))


# COLOUR SCALE
# Dark blue for no drop through green and yellow to dark red at the top of the scale.
SCALE = np.array([[0.0, 40, 30, 110], [0.25, 40, 110, 220], [0.5, 60, 190, 150],
                  [0.75, 240, 200, 40], [1.0, 170, 20, 20]])
EMPTY = (215, 215, 215)


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, SCALE[:, 0], SCALE[:, k]) for k in (1, 2, 3)], axis=-1).astype(np.uint8)


def ticks(top_mv):
    raw = top_mv / 5
    power = 10 ** math.floor(math.log10(raw))
    step = next(power * m for m in (1, 2, 2.5, 5, 10) if power * m >= raw)
    decimals = max(0, -math.floor(math.log10(step)) + (1 if step / power == 2.5 else 0))
    values = np.arange(0.0, top_mv + step / 2, step)
    return [(value, f"{value:.{decimals}f}") for value in values if value <= top_mv * 1.0001]


# DROP MAP
# Each bin shows the worst drop of the instance terminals in it. A bin is about two cells wide,
# and an empty one takes the mean of its filled neighbours, so that the gaps between cells do not
# show. Larger empty areas (macros, partitions at the top) stay grey, with their outlines drawn.
def drop_grid(rail, die, bin_um):
    x0, y0, x1, y1 = die
    columns = max(1, math.ceil((x1 - x0) / bin_um))
    rows = max(1, math.ceil((y1 - y0) / bin_um))
    column = np.clip(((rail["x"] - x0) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((y1 - rail["y"]) / bin_um).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), rail["drop"])
    filled = np.isfinite(grid)
    values = np.pad(np.where(filled, grid, 0.0), 1)
    counts = np.pad(filled.astype(float), 1)
    sums = sum(values[i:i + rows, j:j + columns] for i in range(3) for j in range(3))
    found = sum(counts[i:i + rows, j:j + columns] for i in range(3) for j in range(3))
    with np.errstate(invalid="ignore", divide="ignore"):
        return np.where(filled, grid, np.where(found > 0, sums / found, np.nan))


def draw_ring(image, x, y, radius):
    height, width, _ = image.shape
    rows, columns = np.ogrid[:height, :width]
    distance = np.hypot(columns - x, rows - y)
    image[(distance >= radius - 1.5) & (distance <= radius + 1.5)] = (0, 0, 0)
    image[(distance >= radius + 1.5) & (distance <= radius + 3)] = (255, 255, 255)
    image[(distance >= radius - 3) & (distance < radius - 1.5)] = (255, 255, 255)


def draw_frame(image, x0, y0, x1, y1, colour):
    image[y0:y1 + 1, [x0, x1]] = colour
    image[[y0, y1], x0:x1 + 1] = colour


def draw_map(path, rails, die, blocks, title, supply_v=SUPPLY_V):
    x0, y0, x1, y1 = die
    points = max(len(rail["drop"]) for rail in rails.values())
    bin_um = 2.0 * math.sqrt((x1 - x0) * (y1 - y0) / points)
    bin_um = min(max(bin_um, max(x1 - x0, y1 - y0) / 300), max(x1 - x0, y1 - y0) / 60)
    grids = {net: drop_grid(rail, die, bin_um) for net, rail in rails.items()}
    rows, columns = next(iter(grids.values())).shape
    zoom = max(1, min(560 // columns, 560 // rows))
    map_w, map_h = columns * zoom, rows * zoom
    top_mv = max(rail["worst"]["drop_mv"] for rail in rails.values())
    top_mv = top_mv if top_mv > 0 else 1e-3

    margin, gap, bar_w = 16, 24, 18
    width = margin + len(rails) * (map_w + gap) + bar_w + 10 + 9 * CHAR_W * 2 + margin
    title_lines = [line for text in title for line in wrap(text, width - 2 * margin)]
    panel_lines = {}
    for net, rail in rails.items():
        spot = rail["worst"]
        panel_lines[net] = (wrap(f"{net}: worst {spot['drop_mv']:.3f} mV ({spot['drop_pct']:.3f}%)", map_w)
                            + wrap(f"{spot['instance']} at ({spot['x_um']:.2f}, {spot['y_um']:.2f}) um", map_w))
    line_h = CHAR_H * 2 + 4
    subtitle_h = max(len(lines) for lines in panel_lines.values()) * line_h
    map_top = margin + len(title_lines) * line_h + 8 + subtitle_h + 4
    height = map_top + map_h + 8 + 2 * line_h + margin
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    for i, line in enumerate(title_lines):
        draw_text(image, line, margin, margin + i * line_h)

    for k, (net, grid) in enumerate(grids.items()):
        left = margin + k * (map_w + gap)
        for i, line in enumerate(panel_lines[net]):
            draw_text(image, line, left, margin + len(title_lines) * line_h + 8 + i * line_h)
        tile = np.where(np.isnan(grid)[..., None], np.array(EMPTY, dtype=np.uint8),
                        colours(np.nan_to_num(grid) * 1e3 / top_mv))
        image[map_top:map_top + map_h, left:left + map_w] = np.kron(tile, np.ones((zoom, zoom, 1), dtype=np.uint8))
        for bx0, by0, bx1, by1 in blocks:
            draw_frame(image, left + int((bx0 - x0) / bin_um * zoom), map_top + int((y1 - by1) / bin_um * zoom),
                       min(left + map_w - 1, left + int((bx1 - x0) / bin_um * zoom)),
                       min(map_top + map_h - 1, map_top + int((y1 - by0) / bin_um * zoom)), (90, 90, 90))
        draw_frame(image, left - 1, map_top - 1, left + map_w, map_top + map_h, (0, 0, 0))
        spot = rails[net]["worst"]
        panel = image[map_top:map_top + map_h, left:left + map_w]
        draw_ring(panel, (spot["x_um"] - x0) / bin_um * zoom, (y1 - spot["y_um"]) / bin_um * zoom, 9)
        draw_text(image, f"die {x1 - x0:.1f} x {y1 - y0:.1f} um, {len(rails[net]['drop'])} terminals",
                  left, map_top + map_h + 8)
        draw_text(image, f"bins {bin_um:.2f} um, ring at the worst", left, map_top + map_h + 8 + line_h)

    bar_x = margin + len(rails) * (map_w + gap)
    fraction = np.linspace(1.0, 0.0, map_h)[:, None].repeat(bar_w, axis=1)
    image[map_top:map_top + map_h, bar_x:bar_x + bar_w] = colours(fraction)
    draw_frame(image, bar_x - 1, map_top - 1, bar_x + bar_w, map_top + map_h, (0, 0, 0))
    for value, label in ticks(top_mv):
        y = map_top + int(round((1 - value / top_mv) * (map_h - 1)))
        image[y, bar_x + bar_w:bar_x + bar_w + 6] = (0, 0, 0)
        draw_text(image, label, bar_x + bar_w + 10, max(0, min(y - CHAR_H, height - 2 * CHAR_H)))
    draw_text(image, "mV", bar_x + bar_w + 10, map_top + map_h + 8)
    write_png(path, image)


# A level result of ir_drop.tcl with its voltage files
def level_result(path):
    if not os.path.isfile(path):
        raise VoltageFileError(f"{path}: no IR result")
    result = json.load(open(path))
    for key in ("level", "workload", "database", "die_um", "blocks_um", "rails"):
        if key not in result:
            raise VoltageFileError(f"{path}: no {key}, so not a result of ir_drop.tcl as it is now")
    return result


def picture(result, rails, path, database=None):
    title = [f"{result['level']}: static IR drop, {result['workload']} workload at {result['scale']} times its power, "
             f"% of {result['supply_v']} V",
             f"database {database or result['database']} ({result['stage']}), parasitics {result['parasitics']}"]
    draw_map(path, rails, result["die_um"], result["blocks_um"], title, result["supply_v"])


def main():
    parser = argparse.ArgumentParser(description="worst instance and drop map of one ir_drop.tcl result")
    parser.add_argument("result", help="JSON written by ir_drop.tcl")
    parser.add_argument("png")
    parser.add_argument("--database", help="database name for the title, if not the one analysed")
    args = parser.parse_args()
    try:
        result = level_result(args.result)
        rails = read_result(result, result["supply_v"])
    except VoltageFileError as error:
        sys.exit(f"drop_map: {error}")
    for net, rail in rails.items():
        spot = rail["worst"]
        print(f"{result['level']} {result['workload']} {net}: worst instance {spot['instance']} ({spot['terminal']}) "
              f"{spot['drop_mv']:.3f} mV, {spot['drop_pct']:.3f}% of {result['supply_v']} V, "
              f"at ({spot['x_um']:.2f}, {spot['y_um']:.2f}) um")
    picture(result, rails, args.png, args.database)
    print(f"drop map in {args.png}")


if __name__ == "__main__":
    main()
