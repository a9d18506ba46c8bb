# Test setup

import os
import sys

# Import the model under test, which the fault runner may point at a planted copy
REFMODEL = os.environ.get("HUBREF_PATH", os.path.join(os.path.dirname(__file__), "..", "..", "refmodel"))
sys.path.insert(0, REFMODEL)
