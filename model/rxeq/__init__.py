"""Reference models of RXEQ."""
