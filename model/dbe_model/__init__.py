"""Bit-exact reference model of Mesite-DBE."""
