# static drop map of a sign-off IR run
# klayout -z -r scripts/ir_drop_map.py -rd run=SIGNOFF_RUN_DIR -rd sources=SOURCES_TOML -rd out=PNG -rd title=TEXT
import csv
import tomllib

import pya

SUPPLY = 0.7
DIE = (360.396, 225.450)
SCALE = 2.0
BIN = 2.0
MARGIN = 60
COLORS = [(48, 18, 59), (70, 107, 227), (41, 187, 236), (49, 242, 153), (162, 252, 60),
          (237, 208, 58), (251, 128, 34), (208, 47, 5), (122, 4, 3)]


def color(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLORS) - 1)
    low = int(fraction)
    high = min(low + 1, len(COLORS) - 1)
    part = fraction - low
    return pya.QColor(*[round(a + (b - a) * part) for a, b in zip(COLORS[low], COLORS[high])])


def read_drops(path, net):
    bins = {}
    worst = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row['Voltage'])
            drop = (SUPPLY - volts if net == 'VDD' else volts) * 1000.0
            x, y = float(row['X location']), float(row['Y location'])
            key = (int(x // BIN), int(y // BIN))
            bins[key] = max(bins.get(key, 0.0), drop)
            worst.append((drop, row['Instance'], x, y))
    worst.sort(reverse=True)
    return bins, worst[:1]


sources = tomllib.load(open(sources, 'rb'))['power']['sources']
width = round(DIE[0] * SCALE)
height = round(DIE[1] * SCALE)
panels = {}
top = 0.0
for net in ('VDD', 'VSS'):
    panels[net] = read_drops(f'{run}/ir/{net}.voltage.csv', net)
    top = max(top, max(panels[net][0].values()))

image = pya.QImage(width + 2 * MARGIN + 90, 2 * (height + MARGIN) + MARGIN, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setFont(pya.QFont('DejaVu Sans', 11))
painter.setPen(pya.QColor(0, 0, 0))
painter.drawText(MARGIN, 22, title)

for index, net in enumerate(('VDD', 'VSS')):
    bins, worst = panels[net]
    left = MARGIN
    base = MARGIN + index * (height + MARGIN) + height
    painter.fillRect(left, base - height, width, height, pya.QColor(235, 235, 235))
    cell = round(BIN * SCALE)
    for (column, row), drop in bins.items():
        painter.fillRect(left + column * cell, base - (row + 1) * cell, cell, cell, color(drop / top))

    # feed points and the worst point
    painter.setPen(pya.QColor(0, 0, 0))
    for _, x, y in sources[net]:
        painter.drawRect(round(left + x * SCALE) - 1, round(base - y * SCALE) - 1, 2, 2)
    drop, name, x, y = worst[0]
    painter.setPen(pya.QColor(255, 0, 255))
    painter.drawEllipse(round(left + x * SCALE) - 8, round(base - y * SCALE) - 8, 16, 16)
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawRect(left, base - height, width, height)
    painter.drawText(left, base - height - 8,
                     f'{net}: worst {drop:.2f} mV ({100 * drop / 1000 / SUPPLY:.2f}%) at ({x:.1f}, {y:.1f}) um, '
                     f'{len(sources[net])} feeds (black)')

# colour scale
left = MARGIN + width + 25
for step in range(height):
    painter.fillRect(left, MARGIN + height - step, 20, 1, color(step / height))
painter.drawRect(left, MARGIN, 20, height)
for step in range(5):
    value = top * step / 4
    painter.drawText(left + 24, MARGIN + height - round(height * step / 4) + 5, f'{value:.1f}')
painter.drawText(left - 5, MARGIN - 8, 'mV')
painter.end()
image.save(out)
print(f'wrote {out}, scale 0 to {top:.2f} mV')
