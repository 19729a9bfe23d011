"""Test set-up: make the model package importable when pytest runs from any directory."""

from __future__ import annotations

import os
import sys

MODEL_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS_DIR = os.path.dirname(os.path.abspath(__file__))
for path in (MODEL_DIR, TESTS_DIR):
    if path not in sys.path:
        sys.path.insert(0, path)
