Open tie net of full pass 5: an extraction effect
=================================================

In full pass 5 (commit 5e9c955) the trim's open-net finder read
``spare_24_tie108_net`` (one tie cell, 7 inputs on three spare gates,
21 um) as open in the extraction of the ECO's routes, and the trim moved
its tie cell so that the net routed anew. In the SPEF the B pin of
``spare_24_3`` (a ``sg13g2_nor2_2`` with A and B on the net) hung on a
node of its own, while its A pin joined the rest. We read the routed
connection of B in the ECO's database and the final GDS. Scripts were
run read-only on the whole run's build; coordinates are in nm.

ECO DATABASE
------------

* Pins, Metal1: A (979470,1468170)-(979850,1468480), B
  (980490,1468170)-(980870,1468480), 640 nm apart with no Metal1 between
  them. The net has no Metal1 wire.
* B has its own access point at (980640,1468320) and its own
  ``Via1_XY`` there, whose Metal1 enclosure lies wholly inside B's pin
  (645 nm from A's pin).
* From that via a Metal2 stub runs down to y 1467900 and west to
  (979680,1467900), where it overlaps the Metal2 trunk that goes up to A's
  own via, the tie cell's Metal2 leg and a ``Via2_YX`` toward
  ``spare_24_5/A``.
* A geometric connectivity check of every segment, via and pin shape of
  the net puts all 8 pins in one group. No other net has Metal1, Via1 or
  Metal2 on B's pin (nearest: a clock net's Metal2, 280 nm away). The
  route stage's database holds exactly the same wire, so the ECO did not
  touch this net.

EXTRACTION
----------

* In the SPEF the only resistor at B is ``*126326:B *62349:74 20.7832``
  (one Via1 and about 1.4 um of Metal2); node 74 has no other resistor.
* Extraction first orders each net's wire into trees (``orderWires``).
  Run in memory on the ECO's database, it gives this net two trees: the
  tie and six pins in one, and B with its via and stub in the other,
  ending at junction 74 = (979680,1467900). Junction 8 of the first tree
  is the same point on the same layer; the two are not joined.
* Ordering the whole block the same way splits exactly one of 64,561
  nets, this one, as the trim's finder did.
* The same geometry re-encoded with the paths in another order (trunk
  last, tie leg last, or the Via2 first) orders into one tree. The split
  follows the order of the paths in the wire, not its geometry.

FINAL LAYOUT
------------

In the final GDS (KLayout, Metal1 8/0, Via1 19/0, Metal2 10/0) B's Metal1
carries a Via1 cut, and the metal from it reaches all 7 other pins with
no other net; the final database agrees and its SPEF joins B.

Reading
-------

``spare_24_3/B`` has a wire of its own, and the ECO's routes connect it.
The open is an effect of the extraction's wire ordering on a net whose
geometry is whole. We record it as such. The trim still moves the tie
cell of a net that extracts open, since sign-off's parasitics check reads
an extraction too, and the class stays in the trim's record while it
occurs.

Not determined: the line of the ordering code that splits the net (the
installed build's source was not read). No GDS or LVS of the ECO stage
exists, so the ECO-stage check is geometric, in the database only.
