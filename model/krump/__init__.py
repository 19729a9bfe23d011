"""krump-l1t bit-exact model: chamber, generator, frames, main path and vectors."""
