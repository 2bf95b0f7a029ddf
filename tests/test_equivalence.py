import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "equivalence"))

import prove  # noqa: E402


# An undecided proof, a time-out or a tool error gives neither outcome, so it fails in both directions.
@pytest.mark.parametrize("proof", prove.PROOFS, ids=[proof.name for proof in prove.PROOFS])
def test_equivalence(proof, tmp_path):
    outcome = prove.run(proof, tmp_path, timeout=900)
    assert outcome == ("proved" if proof.equivalent else "differs"), f"{proof.about}: {outcome}"
