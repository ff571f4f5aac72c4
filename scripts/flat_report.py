def read_table(path):
    """Run lines, column names and rows of one table that the flat timing script writes."""
    run = {}
    header = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("# "):
                fields = line[2:].split("\t")
                run[fields[0]] = fields[1:]
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            rows.append(dict(zip(header, fields)))
    if header is None:
        raise ValueError(f"{path}: no header line")
    return run, header, rows


def number(text):
    """A figure in ps, or None for the dash that stands for no path or no register."""
    if text == "-":
        return None
    return float(text)
