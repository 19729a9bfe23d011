"""krump-l1t bit-exact model: chamber, generator, frames, main path and vectors.

See the krump-l1t specification for every format and algorithm implemented here.
"""
