"""Bit-exact model of the kearsarge-dbf beamformer."""
