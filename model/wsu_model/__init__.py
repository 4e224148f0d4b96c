"""Bit-accurate reference model of the Kakisa-WSU lane and of the top's slot handling."""
