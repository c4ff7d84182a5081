"""Host side of the beamformer's management port."""

from .frames import (OP_READ, OP_WRITE, STATUS_BAD_ADDRESS, STATUS_BUSY, STATUS_NAMES, STATUS_OK,
                     STATUS_REFUSED, Addresses, Reply, Request, build_frame, parse_frame)
from .registers import REGISTERS, address_of, coef_address, capture_address

__all__ = [
    "OP_READ", "OP_WRITE", "STATUS_OK", "STATUS_BUSY", "STATUS_BAD_ADDRESS", "STATUS_REFUSED",
    "STATUS_NAMES", "Addresses", "Request", "Reply", "build_frame", "parse_frame", "REGISTERS",
    "address_of", "coef_address", "capture_address",
]
