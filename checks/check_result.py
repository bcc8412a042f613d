failures = 0


def result(ok, name, figure, bound):
    """One line for each measured item, and a count of the items that failed."""
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<24} {figure} ({bound})", flush=True)
    if not ok:
        failures += 1
