# Changed-net list of the release 1.2 edit


def read_changed_nets(path, tool):
    """Give each listed net's kind, 'reroute' or 'branch', and stop on a line of another form"""
    kinds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in ("reroute", "branch"):
                raise SystemExit(f"{tool}: FAIL: {path}:{number}: expected 'NET reroute' or 'NET branch'")
            kinds[words[0]] = words[1]
    return kinds
