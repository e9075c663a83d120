# Layouts named in hand-off reports

import hashlib
import json
from pathlib import Path


def layout_line(layout, report):
    """Name a layout by its hash, and say whether the sign-off run in report read that file."""
    for path in (layout, report):
        if not Path(path).is_file():
            raise ValueError(f"{path} is missing")
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    try:
        run = json.loads(Path(report).read_text())
    except json.JSONDecodeError as error:
        raise ValueError(f"{report} is not JSON: {error}")
    verdict = run.get("verdict")
    inputs = run.get("inputs")
    if not verdict or not isinstance(inputs, dict):
        raise ValueError(f"{report} holds no verdict or no list of inputs")
    folder = Path(report).parent
    if inputs.get(str(layout)) == digest:
        return f"layout: {layout} (sha256 {digest[:16]}), read by the sign-off run in {folder} ({verdict})"
    return f"layout: {layout} (sha256 {digest[:16]}), not the file that the sign-off run in {folder} read"


class ReportFile:
    """Lines printed as they come and kept in the report file."""

    def __init__(self, path):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        self.stream = open(path, "w")

    def line(self, text):
        print(text, flush=True)
        self.stream.write(text + "\n")
        self.stream.flush()

    def close(self):
        self.stream.close()
