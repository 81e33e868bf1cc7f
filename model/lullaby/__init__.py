"""Bit-exact reference model of Lullaby-SPA."""
