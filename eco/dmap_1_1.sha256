# SHA-256 of the release 1.1 GDS (sign-off run S10, release run R2); make check-release-1.1 compares the rebuilt one
c154af28b1f176592d622b036772e2ae22690338255cb5d78e29604402466878  final.gds
