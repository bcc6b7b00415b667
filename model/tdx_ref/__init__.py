# ==========================================================================
# __init__.py: Silverside-TDX message-level reference model
# ==========================================================================

from .lcrc import lcrc, residue, frame_good
from .frames import Frame, build_frame, COH_VENDOR, CFG_VENDOR, KIND_COH, KIND_CFG, KIND_OTHER
from .walk import Message, walk, config_pairs, flit_dws, tag_of
from .link import Receiver, Reply
from .credits import Credits
from .block import Block

__all__ = [
    "lcrc", "residue", "frame_good",
    "Frame", "build_frame", "COH_VENDOR", "CFG_VENDOR", "KIND_COH", "KIND_CFG", "KIND_OTHER",
    "Message", "walk", "config_pairs", "flit_dws", "tag_of",
    "Receiver", "Reply", "Credits", "Block",
]
