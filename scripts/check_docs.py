#!/usr/bin/env python3
"""Parse every document under doc/ and fail on any docutils warning or error."""

import io
import pathlib
import sys

import docutils.core

ROOT = pathlib.Path(__file__).resolve().parent.parent
failures = 0
documents = sorted((ROOT / "doc").glob("*.rst"))
if not documents:
    sys.exit("check-docs: FAIL, no documents found")
for path in documents:
    messages = io.StringIO()
    docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                  settings_overrides={"warning_stream": messages,
                                                      "report_level": 2, "halt_level": 5})
    if messages.getvalue():
        failures += 1
        print(messages.getvalue().rstrip())
verdict = "PASS" if failures == 0 else "FAIL"
print(f"check-docs: {verdict}, {len(documents)} documents, {failures} with problems")
sys.exit(1 if failures else 0)
