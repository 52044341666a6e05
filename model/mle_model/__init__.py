"""Bit-exact reference model of the mle Miller-loop engine.

Field elements are Python ints in Montgomery form (R = 2^384), fully reduced below p, and every product goes
through field.fp_mul so that a caller can trace or replace it. The model's Miller loop output defines the engine's
result bits.
"""
