107c8f91dc07fe7a887ef614df9e0986dbc9dca62ede825389b7feda2132d60a  release 1.0, runs macro-1 and signoff-12
