import pytest

from refmodel.registers import release_version


def test_current_release_gives_register_value():
    assert release_version("Release 2.1 is current. Release 1.0 was the first.") == 0x00020001


@pytest.mark.parametrize("text", [
    "No release named.",
    "Release 2.0 is current. Release 2.1 is current.",
    "Release two is current.",
    "Release 2.0.1 is current.",
    "Release 70000.0 is current.",
])
def test_unreadable_or_ambiguous_sentence_fails(text):
    with pytest.raises(ValueError):
        release_version(text)
