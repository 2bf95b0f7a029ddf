# hresetn after the held-phase ECO of both tops, included ahead of the common entries so that it
# takes the crossing before their reset entry does
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["hresetn"]
reason = "hresetn asserts asynchronously and is released through its two-flop synchronizer in hclk; the slave also reads the first flop, to keep an address phase sampled at the first hclk edge after a release, and a master can time that phase only against a release synchronous to hclk, where the flop does not go metastable; after an asynchronous release the flop has the rest of the hclk cycle to settle before the slave's state registers sample it"

