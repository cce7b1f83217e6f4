# Case file reader

from pathlib import Path

COMMENT = "//"


def data_lines(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(COMMENT):
            lines.append(line)
    return lines


def read_case(path):
    settings = {}
    for line in data_lines(path):
        key, value = line.split("=", 1)
        settings[key] = value
    return settings


def read_setup(path):
    return [(int(address, 16), int(data, 16)) for address, data in (line.split() for line in data_lines(path))]


def read_stream(path):
    symbols = []
    for line in data_lines(path):
        symbol, index, data = line.split()
        symbol = int(symbol, 16)
        while len(symbols) <= symbol:
            symbols.append([])
        symbols[symbol].append((int(index, 16), int(data, 16)))
    return symbols


def read_reports(path):
    return [int(line, 16) for line in data_lines(path)]


def read_store(path):
    return {int(address, 16): int(word, 16) for address, word in (line.split() for line in data_lines(path))}
