#!/usr/bin/env python3
"""Compare a metal-only change's test cases with the base release's."""

import argparse
import importlib.util
import pathlib
import sys

# expectation row fields (tests/cases/generate.py)
RF_DATA_SHIFT = 64
RF_ERROR_BIT = 1 << 82
STIM_FIELDS = (
    ("bs_data", 0, 32), ("cmd_data", 32, 32), ("memtest_write_data", 64, 32), ("memtest_address", 96, 8),
    ("memtest_select", 104, 3), ("memtest_enable", 107, 1), ("memtest_write", 108, 1), ("memtest_read", 109, 1),
    ("cmd_valid", 110, 1), ("bs_valid", 111, 1), ("rst_n", 112, 1),
)


class CaseError(Exception):
    pass


def read_rows(path):
    rows = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("//"):
            continue
        try:
            rows.append(int(text, 16))
        except ValueError:
            raise CaseError(f"{path}:{number}: not a hexadecimal row: {text!r}")
    if not rows:
        raise CaseError(f"{path}: no rows")
    return rows


def load_model(model_dir):
    path = model_dir / "como_rbf_model.py"
    spec = importlib.util.spec_from_file_location("change_model", path)
    if spec is None or not path.exists():
        raise CaseError(f"{path}: no model")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def saturation_cycles(module, stimulus, fir_taps):
    """Cycles in which the change's model sets rf_error for a clipped result, and its rf_error per cycle."""
    model = module.ComoRbfModel(fir_taps=fir_taps)
    if not hasattr(model, "_saturated"):
        raise CaseError("the change's model has no saturation flag (_saturated)")
    flagged = set()
    original = model._saturated

    def recording(line, n):
        result = original(line, n)
        if result:
            flagged.add(model.cycle)
        return result

    model._saturated = recording
    errors = []
    for row in stimulus[1:]:
        inputs = {name: (row >> shift) & ((1 << width) - 1) for name, shift, width in STIM_FIELDS}
        errors.append(model.step(inputs)["rf_error"])
    return flagged, errors


def compare_case(name, base_dir, change_dir, module, fir_taps):
    base_stimulus = (base_dir / f"{name}.stim").read_bytes()
    change_stimulus = (change_dir / f"{name}.stim").read_bytes()
    if base_stimulus != change_stimulus:
        raise CaseError(f"{name}: the stimulus differs from the base release's")
    base = read_rows(base_dir / f"{name}.expect")
    change = read_rows(change_dir / f"{name}.expect")
    if len(base) != len(change):
        raise CaseError(f"{name}: {len(change) - 1} expected cycles against {len(base) - 1}")
    if base[0] != change[0]:
        raise CaseError(f"{name}: the expectation header differs")

    flagged, model_errors = saturation_cycles(module, read_rows(change_dir / f"{name}.stim"), fir_taps)
    if len(model_errors) != len(change) - 1:
        raise CaseError(f"{name}: the stimulus has {len(model_errors)} cycles, the expectation {len(change) - 1}")

    # a saturation sets the flag from the next cycle until a clear or reset takes it
    held = set()
    for cycle in sorted(flagged):
        following = cycle + 1
        while following < len(model_errors) and model_errors[following]:
            held.add(following)
            following += 1

    differing = 0
    for cycle, (old, new) in enumerate(zip(base[1:], change[1:])):
        difference = old ^ new
        if not difference:
            continue
        if difference != RF_ERROR_BIT:
            fields = []
            if difference & (0xFFFF << RF_DATA_SHIFT):
                fields.append("rf_data")
            if difference & ~(RF_ERROR_BIT | (0xFFFF << RF_DATA_SHIFT)):
                fields.append("other outputs")
            raise CaseError(f"{name}: cycle {cycle} differs in {' and '.join(fields)}, not only in rf_error")
        if not new & RF_ERROR_BIT:
            raise CaseError(f"{name}: cycle {cycle} has rf_error low where the base release has it high")
        if cycle not in held:
            raise CaseError(f"{name}: cycle {cycle} sets rf_error with no saturation flagged by the model")
        differing += 1
    for cycle, error in enumerate(model_errors):
        if bool(error) != bool(change[cycle + 1] & RF_ERROR_BIT):
            raise CaseError(f"{name}: cycle {cycle}: the change's model gives rf_error {error}, its expectation not")

    for cycle in sorted(flagged):
        after = cycle + 1
        if after < len(base) - 1 and not (base[after + 1] | change[after + 1]) & RF_ERROR_BIT:
            raise CaseError(f"{name}: the saturation of cycle {cycle} does not show in rf_error")
    return differing, len(flagged)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=pathlib.Path, required=True, help="the base release's tests/cases")
    parser.add_argument("--change", type=pathlib.Path, required=True, help="the change's tests/cases")
    parser.add_argument("--model", type=pathlib.Path, required=True, help="the change's model folder")
    parser.add_argument("--fir-taps", type=int, required=True)
    parser.add_argument("--cases", nargs="*", help="only these cases")
    arguments = parser.parse_args()

    status = 0
    try:
        base_names = sorted(path.stem for path in arguments.base.glob("*.stim"))
        change_names = sorted(path.stem for path in arguments.change.glob("*.stim"))
        if arguments.cases:
            unknown = [name for name in arguments.cases if name not in base_names]
            if unknown:
                raise CaseError(f"no such cases in the base release: {' '.join(unknown)}")
            base_names = arguments.cases
            change_names = [name for name in change_names if name in base_names]
        if not base_names:
            raise CaseError(f"{arguments.base}: no cases")
        missing = [name for name in base_names if name not in change_names]
        if missing:
            raise CaseError(f"cases of the base release missing from the change: {' '.join(missing)}")
        sys.path.insert(0, str(arguments.model))
        module = load_model(arguments.model)
    except CaseError as error:
        print(f"FAIL  {error}")
        return 1

    print(f"{'case':24} {'rf_error cycles changed':>24} {'saturations':>12}")
    for name in base_names:
        try:
            differing, flagged = compare_case(name, arguments.base, arguments.change, module, arguments.fir_taps)
        except (CaseError, OSError) as error:
            print(f"FAIL  {error}")
            status = 1
            continue
        print(f"{name:24} {differing:24d} {flagged:12d}")
    for name in change_names:
        if name not in base_names:
            print(f"{name:24} {'new':>24}")
    print("eco cases: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
