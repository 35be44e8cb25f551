# reStructuredText tables

import hashlib
import os


# Underline a heading
def heading(text, underline):
    return [text, underline * len(text), ""]


# Lay out a simple table
def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    # Pad each cell to its column
    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border, ""]


# Hash one input file
def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# List the inputs with their checksums
def input_table(inputs):
    rows = []
    for role, path in inputs:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"the {role.lower()} {path} is missing")
        rows.append([role, f"``{path}``", f"``{checksum(path)[:16]}``"])
    return simple_table(["Input", "File", "SHA-256 (first 16)"], rows)


# Write a time in ns
def number(value):
    return f"{value:.3f}"
